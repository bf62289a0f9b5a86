Port buffers, clock tree and synthesis naming
=============================================

This run rebuilt the block from the checkout after the machine's build folder
was found empty, with the RTL of commit 0d9a90c (frozen) and the flow changes
of commits 97b497e and 6deeabf, 8 threads throughout. It answers the misses
of run 006 one by one: the ``rtl`` mismatch, the tie cell with 153 loads, the
unbuffered AXI4-Lite inputs, the port-register skew and chain ends on late
gated leaves, and the missing hold repair after routing.

The ``rtl`` mismatch: register names from memory inference
----------------------------------------------------------

``signoff run --only rtl`` on the scan-stage netlist of the old synthesis
(a configuration copy under ``build/`` pointing at ``4_scan.odb``) failed as
run 006 had, which placed the cause between the RTL and synthesis::

    FAIL  rtl          5 of 6 items passed, 752 s
        fail registers: 190 of 6726 registers' next states differ from the RTL:
             u_recursion.lanes[0].lane_unit.best_of_four[1][0], ...
        note: 96 registers of the RTL have no partner:
             u_recursion.data_cost_unit.prefix_delay[7][30], ...

Its ``points.txt`` showed why. Yosys had taken each unpacked array
(``best_of_four [8]``, ``prefix_delay [8]``) for a memory and, on mapping it
to flops, named them by memory half and flat bit: the netlist had
``best_of_four[0][0..103]`` and ``best_of_four[1][0..103]`` where the RTL has
``best_of_four[0..7][0..25]``. The names ``best_of_four[1][0..25]`` exist on
both sides but mean different bits, so the check paired the wrong registers.
Synthesis now reads the RTL with ``--no-implicit-memories``
(``SYNTH_SLANG_ARGS`` in ``flow/config.mk``), which keeps arrays as registers
named by flat bit. On the floorplan of that netlist::

    PASS  rtl          7 of 7 items passed, 634 s
        note: not a full proof: 75 of 23230 compare points rest on 20000
              random cycles (u_accumulator.lower_sum[1], ...)

The netlist has 43,970 cells against 43,835, and func setup at synthesis is
+17.5 ps against +16.7. The outline, which follows the synthesized area, is
unchanged: a die of 291.816 x 234.360 um.

Placement: ties and port buffers
--------------------------------

Three placement runs were needed:

1. ``repair_tie_fanout`` and ``buffer_ports`` after global placement: the
   stage stopped on 152 unconstrained endpoints, exactly the loads of the 152
   new tie cells (``axil_bresp[0]``, SRAM ``wd_in`` bits, constant register
   inputs), which the timer no longer took for constants. The same commands
   on the unplaced database gave none. Both now run before global placement,
   which also puts each tie beside its load.
2. A scan output's buffer put in by ``insert_buffer -net`` on the chain's last
   flop took that flop's functional loads too, and placed them at the south
   pins: func setup at placement -121.9 ps through
   ``scan_port_buffer13305`` on a ``band_cost`` path. A scan output's buffer
   is now a cell of its own between the flop's net and the port.
3. With both fixed: func setup at placement +1.0 ps, no overflow at the
   placement congestion check.

``reg_phase`` keeps no buffer. Its one load is the register clock gate,
which the tree stage puts beside the pin; the port buffer, sized up by repair
to a BUFx12f (21.5 fF at the port), cost the gating check (review item R4)
190 ps (-191.9 ps after the tree).

Clock tree
----------

Three tree runs:

=========================================  =========  =========  =========
Figure (flow report, SS)                   A          B          C
=========================================  =========  =========  =========
reg_phase buffered                         yes        no         no
Buffers ahead of the register clock gate   1          1          2
Setup WNS func (ps)                        -191.9     -23.4      +3.4
Worst port register from mean (ps)         +54.3      +54.3      +54.3
Delay buffers ahead of early leaves        23         13         13
=========================================  =========  =========  =========

In B the R4 path had no wire at all and still missed, as the gate's clock
arrives 450 ps before the registers' mean, from which ``reg_phase``'s budget
counts. A second buffer ahead of the gate moves its sampling edge about
37 ps later; the buffer chain after the gate, which brings ``reg_clk``'s mean
to ``clk``'s, shrank from 8 to 7 buffers by itself.

The early-leaf delays did what they were for: the port register furthest
from the mean at SS in the tree's estimate is now a late one,
``u_traceback.res_tlast`` at +54.3 ps against the window of 56.1 ps, where
run 005 had ``disp_tdata`` registers 70 ps early. A late register can only be
advanced, which the stage does not do. The stitch now takes chain ends on
ungated flops where the strip has one. No clock pin passed 80 ps at SS in
the estimate, so no clock driver was sized up; whether the routed edges stay
under the limit is for sign-off to show.

The flow's hold view after the tree (func, SS -35.2 ps, FF -58.9 ps) is
mostly the AXI4-Lite outputs behind ``reg_rst_n`` and the corner mixing that
run 005 describes; the route stage's repair and the ECO stage follow.

Global route
------------

With no overflow (16.4% of the capacity used), func setup at SS was -8.6 ps
in the flow's report, within the stage's 5% limit for going on to detailed
routing, and the repair added 594 hold cells in the func view. Three port
registers of the trace-back (``res_tlast``, ``res_tvalid``, ``skid_valid``)
stood at +57.3 ps against the window of 56.1 ps, all on one leaf. The flow's
hold view (func, SS -36.7 ps, FF -60.9 ps) again leads with the AXI4-Lite
outputs behind ``reg_rst_n``, which the ECO stage meets on extracted wires.

The ECO stage was tried as a scratch variant on this database, with
placement estimates in place of extraction and without detailed routing:
incremental global routing works in a fresh session, and it added 1,023 hold
buffers and routed 2,040 nets again on those estimates. The stage proper
reads OpenRCX parasitics.

ECO stage, revised
------------------

Before it ran on routed wires the ECO stage was rewritten (commit a47f173).
It now runs once for each corner, SS and then FF, with only that corner
loaded, because the two-corner sessions give the register clock's FF view
SS delays ahead of its gate. Each session reads the SPEF of a session that
only extracts, since ``extract_parasitics`` rewrites the wires that it reads
(OpenROAD issue "extract_parasitics corrupts the routing it measures"). The
SS session also takes port registers outside the skew window less 5 ps onto
a nearby leaf of their own clock-gate domain, or sizes up that domain's gate
or a buffer ahead of them, and it sizes up clock drivers whose SS edge
passes 80 ps.

On this database with placement estimates in place of the SPEF (a scratch
copy that stops before routing), the SS session found the 17 ``res_tdata``
registers behind one ICGx1 at +56.3 to +57.0 ps with no other leaf of that
gate in reach. One step to ICGx2 brought them inside, and the worst port
register came to +48.8 ps. The slowest register clock edge there was
62.4 ps at SS. The scratch copy first stopped in hold repair on EST-0104
(inconsistent parasitics state), because placement estimates go stale when a
cell is swapped, and ran once they were made again after the edits. With a
SPEF there is no estimate to go stale. On the platform's small example
design, routed by the stock flow, a session that read the SPEF, swapped two
cells, repaired hold and routed the touched nets again ran through, with 0
markers after four passes.

Detailed route
--------------

The first detailed route of this database had not finished at the end of its
working session (1,462 violations after its third pass). The second one ran
on its own from ``5_3_grt.odb``, with the route stage's commands and 8
threads, and with a marker file after each pass::

    pass   violations   elapsed    CPU
    0      17,040       1:17:05    9:34:08
    1       2,222       1:41:21   12:36:08
    2       1,480       0:39:02    4:45:28
    3          24       0:21:29    2:35:00
    4           3       0:15:27    0:19:18
    5           3       0:14:22    0:15:42
    6           0       0:20:14    2:38:05

The counts are those of the first attempt within a few markers, but each pass
took 1.4 to 1.5 times as long and as much processor time, on the same
database and thread count, mostly with nothing else of weight beside it. We
have not found the cause, and the machine is the likelier one. After pass 1
the markers (2,222) lie all over the middle band and the channels between
the pointer SRAMs, with no single hot spot: 810 are M2 end-of-line keep-out,
295 M3 spacing and 304 name a supply rail, which is pin access among the
standard cells rather than congestion (global route used 16.4% of the
capacity). The densest spot is the channel between the second and third
lower pointer SRAMs (x 150 to 170 um, y 20 to 40 um), and two of the last
three markers sit there, a spacing fault on M5 and V4 of a clock gate's root
net (``clknet_0__40810_``) where the SRAM grid's M5 straps cross the channel.
The third is an M2 short at (157.9, 59.9) um. Pass 6, which works on
stubborn tiles, cleared all three. The router took 4:49:06 in all (32.7
processor hours) for 628,478 um of signal wire and 552,903 vias, against
601,614 um in run 005. Antenna checks found nothing, as expected with the
kit's LEF.

ECO on routed wires
-------------------

The ECO stage started on the routed database at once. Its SS session read
the SPEF with over 1,000 STA-1652 warnings::

    [WARNING STA-1652] .../5_4_route.spef line 1128096, pin clock_repeater14223:16 not found.

339 nets carry the name of the buffer that ``insert_buffer`` made for them,
and a SPEF node of such a net reads as a pin of that instance, so the timer
dropped their parasitics, long clock leaves among them. The finishing stage
already renamed such nets, but only after the ECO. The session was stopped,
and the renaming now runs in every session that extracts, reads a SPEF or
writes the final views (``flow/net_names.tcl``, commit f3f13ec). On the
second start the SS session read the SPEF with no warning and found one
endpoint with a hold miss at SS (``u_traceback.busy`` scan input,
+2.3 ps against the 5 ps margin), which one buffer mended.

The ECO's detailed route does not stay local. It loads the whole die and
works through it pass by pass as the first route did (18.7 GB and 7.6
threads busy ten minutes in), so each ECO session costs a router run of its
own.

Sign-off without the ECO
------------------------

The SS session's router left 1,105 markers after its first pass, 65 minutes
in, so the ECO would not have finished within the working session. It was
stopped, and the routed database went through the finishing stage as it was
(a scratch folder with ``5_4_route.odb`` in place of ``5_5_eco.odb``, 316 s)
and through the whole sign-off, with a copy of the configuration that points
at it::

    FAIL  electrical   8 of 13 items passed
        fail slew/func/SS: 7 pins over; worst place11677/A 0.3518 ns (at most 0.32)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_phase
    FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.009462 ns (at least 0), u_accumulator.write_address[3]$_DFFE_PP_/QN
             to u_prefix_even.memory/addr_in[3]; 23 of 16231 endpoints miss
    FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 167.45 ps (at most 60), u_pointer_store.staging[608]$_DFFE_PP_/CLK;
             13 of 6632 pins over
    PASS  rtl          7 of 7 items passed

=================================  ======================  =============================
Figure (sign-off)                  Run 006                 Run 007, no ECO
=================================  ======================  =============================
Setup, func, SS                    +21.6 ps                +27.5 ps
Hold, worst corner                 -18.1 ps (SS)           -9.5 ps (FF), 23 endpoints
Hold at SS / TT                    -18.1 / -15.3 ps        +2.6 / +7.5 ps
Port registers (``port_skew``)     94.1 ps, 243 over       51.3 ps, 0 over
Clock slew at TT                   88.4 ps, 30 pins        167.45 ps, 13 pins
Signal slew                        7.5 ns (tie cell)       0.352 ns, 7 pins at SS
Port buffers                       33 inputs unbuffered    ``reg_phase`` unbuffered
``rtl`` (final netlist)            190 registers differ   passes
Static IR drop, func               1.13%                   0.96% VDD, 0.90% VSS
Power, func workload               72.5 mW                 72.9 mW
DRC, LVS, mutants                  pass                    pass (29 of 30, 18 of 20)
=================================  ======================  =============================

The verdict was SIGNOFF FAIL on ``slack``, ``clocks`` and ``electrical``, and
on ``record``, which has no row for the copied configuration's name. Our own
checks on the same database: the floorplan check passes 10 of 10,
the SLVT share is 11.80% of 51,679 cells, and the scan flush passes on every
chain (``make check-scan`` with the scratch database).

The ``rtl`` and port-skew misses of run 006 are gone: the synthesis naming
and the chain, tie and early-leaf changes did what they were for. What is
left is small and known. Hold at FF misses by 9.5 ps on SRAM address pins,
whose views are typical only, which is what the ECO's FF session is for.
The 13 slow clock pins sit in the pointer staging, and the ECO's SS session
sizes up their drivers. ``reg_phase`` lost its port buffer on purpose, and
sign-off wants one: a small buffer that repair must not size up would serve
both.

What was not run
----------------

The ECO stage has not finished on run 007, so the flow's own final database,
``make signoff`` and the RC fit, stage margins and shift-mode IR drop on this
run have not run. The table above is sign-off on the routed database before
the ECO, through a copy of the configuration.
