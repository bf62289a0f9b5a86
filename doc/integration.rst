Stixel engine integration notes
===============================

``stixel`` is the stixel height-segmentation engine of the stereo driver-assist
ECU. It takes a half-resolution disparity image as columns of 128 beats, each
column announced by a foot word, and returns one result word for every bin
column with the top of the obstacle that stands on that column's foot. The
function and the handshakes are given in the Stixel engine specification and
the Stixel engine interface. The block is handed to the chip as one flat hard
macro in the ASAP7 kit, routed and with its own power mesh. The chip places,
powers, clocks and times it like any other macro.

Figures marked run 018 come from that run's final database, its sign-off and
the views that ``make views`` wrote from it. Run 018 gave SIGNOFF PASS with
30 checks passing. The block is still not signed off as a whole, because the
per-layer RC fit misses its targets (see Open items).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Run 018
   * - Outline (die)
     - 291.816 x 234.360 um, placed in R0
   * - Cells
     - 51,279 standard cells
   * - SRAM macros
     - 10 x ``fakeram7_256x256``, 4 x ``fakeram7_128x64``
   * - Routing layers
     - Signals on M1 to M7, power only on M8 and M9
   * - Core clock
     - 891 MHz (1,122 ps) in ``func``, 100 MHz in ``shift``
   * - Worst setup and hold slack at sign-off
     - +30.7 ps at SS, +4.7 ps at FF (into an SRAM, estimate)
   * - Power at TT, full-rate workload
     - 72.7 mW (estimate)
   * - Frame time with trace-back
     - 71,177 cycles (79.9 us at 891 MHz)

Deliverables
------------

``make views`` writes every view to ``build/views/`` from the final database
(``build/flow/results/6_final.*``) and then checks them with
``scripts/check_views.py``. ``make signoff`` runs it after sign-off, and every
signed-off build therefore leaves a full set. ``MODE`` is ``func`` or
``shift`` and ``CORNER`` is SS, TT or FF.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - File
     - Contents
     - Made by
   * - ``stixel.gds``
     - Layout. ``fakeram7_256x256`` and ``fakeram7_128x64`` are empty
       cells, because the kit has no layout for its SRAMs. The chip's merge
       must allow them.
     - Copy of the final GDS
   * - ``stixel.lef``
     - Abstract with signal pins, supply straps and obstructions
     - OpenROAD session of ``func`` at SS, which also opens the keep-out
   * - ``stixel.v``
     - Netlist, without fill and tap cells and without supply ports
     - Copy of the final netlist
   * - ``stixel.spef``
     - OpenRCX parasitics. The file serves every corner, because the kit has
       one set of extraction rules.
     - Copy of the final SPEF
   * - ``stixel_MODE_CORNER.lib``
     - Nominal timing view, for max delays
     - One OpenROAD session per mode and corner
   * - ``stixel_MODE_CORNER_early.lib``
     - Early timing view, for min delays
     - One session per mode and corner with the early pin capacitances, then
       ``scripts/merge_view_checks.py``
   * - ``stixel_MODE_CORNER.sdc``
     - The block's sign-off constraints, resolved at that corner, for timing
       ``stixel.v`` with ``stixel.spef``
     - One session per mode and corner

Each view is written by a session that loads one corner only, because with
two corners loaded the fast view took the slow corner's data-path delays. The
check therefore requires every delay in the views to grow from FF to TT to SS,
every early delay to be at or below the nominal one, every port of the netlist
to appear in the abstract and in every view, and the abstract to leave the
keep-out open on every layer that the block blocks over it.

The three corners are those of the kit's Liberty views. The SPEF is the same
for all of them.

=======  ======  ===========
Corner   Supply  Temperature
=======  ======  ===========
SS       0.63 V  100 C
TT       0.70 V  25 C
FF       0.77 V  0 C
=======  ======  ===========

Placement and pins
------------------

The block is placed in its own orientation (R0). Signal pins lie on the west
and south edges only, 0.5 um deep, and each row below gives the span of the
pin centres in the block's coordinates.

.. list-table::
   :header-rows: 1
   :widths: 50 10 10 30

   * - Ports
     - Edge
     - Layer
     - Span (um), run 018
   * - ``disp_tdata`` bits 0 to 127
     - west
     - M4
     - y 3.56 to 105.76
   * - ``foot_*``, ``disp_tvalid``, ``disp_tready``, ``disp_tlast``,
       ``disp_tuser``, ``rst_n``
     - west
     - M4
     - y 106.38 to 127.98
   * - ``disp_tdata`` bits 128 to 255
     - west
     - M4
     - y 128.60 to 230.80
   * - ``axil_*``, ``reg_rst_n``
     - south
     - M5
     - x 3.47 to 61.12
   * - ``res_*``
     - south
     - M5
     - x 66.01 to 72.83
   * - ``scan_in``
     - south
     - M5
     - x 111.37 to 117.95
   * - ``reg_phase``, ``clk``, ``scan_en``
     - south
     - M5
     - x 157.60 to 162.25
   * - ``scan_out``
     - south
     - M5
     - x 201.85 to 208.43

Power
-----

``VDD`` and ``VSS`` are M9 straps of 1.6 um that run the full height of the
block, from the south edge to the north edge. They alternate, and each net
repeats on a 21.6 um pitch. The whole length of every strap is pin. The chip's
grid can join the straps on M9 at either edge, or from the pad layer above,
which the abstract does not obstruct.

=====  ======  =======  ============================
Net    Layer   Straps   Left edges of the straps (um)
=====  ======  =======  ============================
VDD    M9      13       8.56, then every 21.6 to 267.76
VSS    M9      14       5.36, then every 21.6 to 286.16
=====  ======  =======  ============================

The drop below is the block's own static IR drop at TT with an ideal supply at
every strap, against the specification's limit of 2.5% on each rail. Both
figures are estimates, because the kit's SRAM views carry no realistic power
and the SRAMs are given an assumed 2 mW (``fakeram7_256x256``) and 1 mW
(``fakeram7_128x64``) each, 24 mW in all, in both modes.

.. list-table::
   :header-rows: 1
   :widths: 12 38 14 18 18

   * - Mode
     - Power at TT, run 018
     - Made by
     - ``VDD`` drop, run 018
     - ``VSS`` drop, run 018
   * - ``func``
     - 72.7 mW on the bench's full-rate workload, of which the SRAMs take
       59.4 mW (their Liberty power and the assumed part)
     - sign-off
     - 0.964% (6.75 mV)
     - 0.998% (6.99 mV)
   * - ``shift``
     - 35.1 mW on a random scan load of 300 cycles at 100 MHz, with the
       SRAMs' assumed part although their chip enables stay low
     - ``make shift-ir``
     - 0.329% (2.30 mV)
     - 0.341% (2.39 mV)

The chip's own drop to the straps adds to these. If the chip holds the whole
drop to the block's cells to 2.5%, its own grid has about 1.5% left on each
rail.

Clocks
------

``clk`` is the only clock port. It runs at 1,122 ps in ``func`` and 10 ns in
``shift``. The block was signed off with 34 ps of setup and 8 ps of hold
uncertainty, 5% on-chip variation on cells and wires, and 10% on the SRAMs.

The register file runs on ``reg_clk``, which the block makes itself. The chip
does not bring its divided register clock to the block, only that clock's
phase on ``reg_phase``, and a clock-gate cell (``u_reg_clock.gate.gate``,
``ICGx1_ASAP7_75t_R``) gates ``clk`` with it. The gate's latch samples
``reg_phase``, so ``reg_clk`` rises at every ``clk`` edge that ends a cycle
with ``reg_phase`` high and falls at the next falling edge of ``clk``. It has a
period of 2,244 ps and a high phase of 561 ps. The ECU's clock unit must drive
``reg_phase`` high in the core cycle that ends at each rising edge of its own
register clock and low in the other, so that both register clocks rise at the
same core edge. An RTL assertion checks this in simulation. In ``shift``,
``scan_en`` opens the gate and ``reg_clk`` is ``clk``.

``reg_phase`` is an input on ``clk`` whose budget is half the period (561 ps
in ``func`` and 5,000 ps in ``shift``), with a minimum of 0 ps. It goes
through one port buffer straight to the gate's enable, and the gate sits near
the root of the tree (its clock pin is 98.9 ps from ``clk`` at SS in the
flow's finishing report of run 018), so this path is tight. It is the
block's worst setup path at sign-off (+30.7 ps at SS, run 018). We suggest
driving ``reg_phase`` from a flop close to its pin.

Every port budget counts from the mean clock arrival at the block's
registers, midway between the early and the late arrival. When the chip
balances its own registers against the block's, it should take this mean as
the block's insertion delay. The timing views give the earliest and latest
clock tree paths of ``clk``, and the ``shift`` views agree with the ``func``
views within 0.3 ps.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 23 23

   * - Corner
     - Mean arrival, ``clk`` registers, run 018
     - Mean arrival, ``reg_clk`` registers, run 018
     - Earliest tree path, rise / fall, run 018
     - Latest tree path, rise / fall, run 018
   * - SS
     - 471.9 ps
     - 520.0 ps
     - 382.4 / 407.4 ps
     - 591.5 / 625.3 ps
   * - TT
     - 346.9 ps
     - 376.5 ps
     - 282.2 / 297.5 ps
     - 438.2 / 462.2 ps
   * - FF
     - 274.4 ps
     - 292.9 ps
     - 224.6 / 235.0 ps
     - 349.3 / 367.3 ps

The registers behind the ports lie close to the mean. At SS the 403 on
``clk`` are within 42.2 ps of it and the 143 on ``reg_clk`` within 4.0 ps
(run 018), against limits of 5% of each clock's period (56.1 and 112.2 ps).

Port budgets
------------

A budget is the part of the cycle that the chip may use outside the block. An
input may reach its pin up to the budget after the clock edge reaches the
block's registers (the mean arrival above), and must not change before that
edge. An output gives the chip the budget from the pin to its own capturing
register. For example, at SS a disparity beat must be at ``disp_tdata`` no
later than 560 ps after the edge reaches the block's registers, which is
about 1,032 ps after it enters the ``clk`` pin (run 018).

The budgets hold for a driver no weaker than ``BUFx2_ASAP7_75t_R`` on every
input and at most 10 fF on every output, as sign-off assumed them. With other
drivers or loads, the chip should time the ports through the views.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 17 17

   * - Ports
     - Clock
     - ``func`` in / out
     - ``shift`` in / out
     - Minimum
   * - ``disp_*``
     - ``clk``
     - 560 / 560 ps
     - 5,000 / 5,000 ps
     - 0 ps
   * - ``foot_*``
     - ``clk``
     - 450 / 450 ps
     - 5,000 / 5,000 ps
     - 0 ps
   * - ``res_*``
     - ``clk``
     - 500 / 500 ps
     - 5,000 / 5,000 ps
     - 0 ps
   * - ``rst_n``
     - ``clk``
     - 400 ps in
     - held high, not timed
     - 0 ps
   * - ``reg_phase``, ``scan_in``
     - ``clk``
     - 561 ps in
     - 5,000 ps in
     - 0 ps
   * - ``scan_out``
     - ``clk``
     - 561 ps out
     - 5,000 ps out
     - 0 ps
   * - ``scan_en``
     - ``clk``
     - held low, not timed
     - held high, not timed
     -
   * - ``axil_*``
     - ``reg_clk``
     - 1,200 / 1,200 ps
     - 5,000 / 5,000 ps
     - 0 ps
   * - ``reg_rst_n``
     - ``reg_clk``
     - 800 ps in
     - held high, not timed
     - 0 ps

The reset budgets are tighter than half a period because each reset also
gates its domain's ready outputs within the cycle. Ports that the interface
makes constant or that no register reads have no arcs in the views. The
constant outputs are ``res_tdata`` bits 17 to 31, ``axil_bresp``,
``axil_rresp`` and ``axil_rdata`` bits 26, 27, 29 and 31. The unread inputs
are ``axil_awaddr`` and ``axil_araddr`` bits 0 and 1, ``axil_wdata`` bits 24
to 31 and ``axil_wstrb[3]``.

Resets
------

Both resets are synchronous and active low. ``clk`` must run while either
is low, and ``reg_phase`` must keep toggling while ``reg_rst_n`` is low. Each
one acts on its own domain and leaves the other running. Datapath registers
carry no reset. ``make check-xprop`` shows that no control output is unknown
after reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While it is low
     - After it rises
   * - ``rst_n``
     - The core's control state resets through the block's registered copy of
       ``rst_n``. ``disp_tready`` and ``foot_ready`` are low, gated by the pin
       itself. ``res_tvalid`` is gated by the registered copy: a word offered
       in the first cycle with ``rst_n`` low can still be taken at the edge
       that ends it, and none after. A frame whose last word has not left is
       lost and sends no further words. A frame whose last word left at that
       edge is whole at the consumer but is counted only if ``reg_phase`` is
       high in the next cycle. The configuration copy returns to the register
       defaults. The register file and the AXI4-Lite port work on and keep
       their values.
     - The three outputs stay low in the first core cycle, and a transfer in
       the second cycle is accepted. The block waits for the column 0 foot
       word and a start-of-frame beat, as after a framing mismatch.
   * - ``reg_rst_n``
     - Every register returns to its reset value. ``axil_awready``,
       ``axil_wready``, ``axil_arready``, ``axil_bvalid`` and ``axil_rvalid``
       are low, gated by the pin itself, and a half-done access is dropped
       without a response. The core and its running frame are not affected,
       and the frame keeps its configuration copy.
     - An access in the first register cycle is accepted and performed
       normally.

Because the ready outputs are gated by the reset pins, the views carry
combinational arcs from ``rst_n`` to ``disp_tready`` and ``foot_ready``, and
from ``reg_rst_n`` to the five AXI4-Lite outputs above. ``res_tvalid`` has no
arc from ``rst_n``. The Stixel engine interface, section Requests that meet,
gives the full behaviour at a reset in mid-transfer.

Timing views at the chip
------------------------

The views hold nominal delays. They were written from the block's constraints
without the derates, the clock uncertainty, the input driving cells and the
output loads. The chip applies its own to them as to any cell. To time the
block flat instead, ``stixel.v`` and ``stixel.spef`` with
``stixel_MODE_CORNER.sdc`` reproduce the conditions of sign-off.

A view has one delay table for each arc, from the late analysis. The block's
early analysis takes the lower end of each cell pin's capacitance range in the
kit's Liberty, about 73% of the nominal value, and its clock and output paths
are faster than the nominal view says. Each mode and corner therefore has an
early view as well. Its delay arcs come from the early capacitances and its
setup and hold arcs from the nominal view, because those already pair early
data with a late clock. The chip reads the two as a pair, the nominal view for
max delays and the early view for min delays, for example in OpenSTA::

    read_liberty -corner SS -max stixel_func_SS.lib
    read_liberty -corner SS -min stixel_func_SS_early.lib

``make view-timing`` reads each ``func`` pair into a parent netlist of one
instance in this way, times every port under plain constraints (an ideal
``clk``, zero delay on every other port, 10 fF on every output, no derate),
and compares each slack with the routed block's own under the same
constraints. Each entry below is the slack through the views less the
block's, over the 70 outputs with arcs. A positive figure is optimistic.
On every input the views agree with the block within 0.6 ps.

=======  ==================================  =================================
Corner   Output setup (ps), run 018 views    Output hold (ps), run 018 views
=======  ==================================  =================================
SS       +0.4 to +6.7                        -7.3 to +2.0
TT       +0.4 to +8.4                        -9.1 to +0.8
FF       +0.5 to +10.3                       -11.0 to +0.3
=======  ==================================  =================================

Setup is within 1.2 ps on every output but ``res_tdata[16]``, ``res_tvalid``
and ``res_tlast``, which have about 10 fF of wire inside the block that the
view gives as pin capacitance without its resistance. On hold, only
``axil_rvalid`` and ``axil_bvalid`` are optimistic (2.0 and 1.6 ps at SS, on
their arcs from ``reg_rst_n``). The chip must add the guard bands below to
these ports when it times them through the views, or time them flat. Each
is the optimism measured on run 018's views, rounded up to 0.5 ps, for every
output where it passes 1 ps. Every other output is within 1 ps.

==================  ======  ======  ======  ======
Output              Check   SS      TT      FF
==================  ======  ======  ======  ======
``res_tvalid``      setup   7.0 ps  8.5 ps  10.5 ps
``res_tdata[16]``   setup   4.5 ps  6.0 ps  8.0 ps
``res_tlast``       setup   4.0 ps  4.0 ps  4.5 ps
``disp_tready``     setup   1.5 ps  1.5 ps  1.5 ps
``axil_rvalid``     hold    2.0 ps  none    none
``axil_bvalid``     hold    2.0 ps  none    none
==================  ======  ======  ======  ======

A timing model relates every arc to a clock port. The views therefore leave
``reg_clk`` out and time the AXI4-Lite ports and ``reg_rst_n`` from ``clk``
through the register clock gate, its latency included. Timed through the
views, a path between these ports and the chip's register clock therefore
gets one core cycle (1,122 ps), where the block gives it a register cycle
(2,244 ps). The chip can meet the tighter figure, or give these ports a setup
multicycle of two core cycles with the matching hold, since ``reg_clk``
rises only at a core edge that ends a ``reg_phase`` high cycle.

The hold checks in the views are large (up to 435.2 ps at SS, on
``reg_rst_n``, run 018) because each budget's zero minimum counts from the
clock arrival at the block's registers, not from the pin.

Scan
----

The block has 16 scan chains, each from ``scan_in[n]`` to ``scan_out[n]``,
stitched by placement with 6,629 scan flops in all (run 018). ``scan_en``
drives the test enable of every clock gate, including the register clock
gate, and every flop shifts on ``clk``. Shift runs at 100 MHz with both resets
held high, and the block holds every SRAM chip enable low while ``scan_en``
is high. Each flop passes on its inverted output, so a chain of odd length
inverts. A lockup latch sits wherever a chain passes between the ``clk`` and
the ``reg_clk`` flops.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Chains
     - Flops, run 018
     - Lockup latches
     - ``scan_in`` to ``scan_out``
   * - 0, 4, 5, 7, 8, 10, 11, 13, 14
     - 414
     - 0
     - not inverted
   * - 1, 2
     - 414
     - 1
     - not inverted
   * - 3
     - 415
     - 1
     - inverted
   * - 6, 9, 12, 15
     - 415
     - 0
     - inverted

``make check-scan`` flushed 13,280 bits through the 16 chains of run 018's
final database without an error. In ``shift`` sign-off gives +4.32 ns of setup
at SS and +4.7 ps of hold at FF (run 018). Capture is not a sign-off mode, and
``scan_en`` is held constant in both modes. Neither a capture cycle nor a
change of ``scan_en`` has been timed.

Monitor keep-out and abstract
-----------------------------

The chip's process and thermal monitor goes in a keep-out of 30 x 30 um at
x 82.992 to 112.992 um and y 102.180 to 132.180 um in the block's
coordinates. No cell or macro of the block lies inside it, and the block has
no shape there on M1 to M5 or on the implant layers. The block's M6 to M9
power mesh and some of its M6 and M7 signal wires do cross it.

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Layers
     - Obstructed in ``stixel.lef``, run 018
     - Block's own shapes inside the keep-out, run 018
   * - M1 to M5, and ``LVTN``, ``LVTP``, ``RVTN``, ``RVTP``, ``SLVTN``,
       ``SLVTP``
     - x 0 to 289.656 um, y 0 to 234.360 um, except the keep-out (four
       rectangles around it)
     - none
   * - M6
     - x 0 to 289.656 um, y 0 to 234.360 um
     - 206 um2
   * - M7
     - x 0 to 289.656 um, y 0 to 234.360 um
     - 113 um2
   * - M8, M9
     - x 0 to 289.656 um, y 0 to 234.360 um
     - 96 um2 each

The obstructions end at the core's east edge (x 289.656 um). A strip of
2.16 um along the east edge of the die is therefore open on every layer. The
block has no shape in that strip.

The block reserves no tracks for the monitor's connections. Inside the
keep-out M1 to M5 are open, but every layer is obstructed all around it and
M6 to M9 are obstructed over it, so the abstract gives the monitor no way out
through the block. Connecting it needs a change to the block, which the
specification does not provide for.

Revision 2
----------

Revision 2 is a functional change made as an ECO on release 1.0's routed
database. At the ports it differs from release 1.0 in two things:

- ``res_tdata[23:17]`` carry the number of the frame that each result word
  belongs to (Stixel engine interface, section Words). They leave from flops
  like the other bits of the word and share the 500 ps budget of ``res_*``.
  ``res_tdata[31:24]`` stay zero.
- The ``ID`` register reads ``0x53545802``.

Nothing else changes at the ports. The port list, clocks, resets, budgets,
framing, resynchronization and throughput stay as in release 1.0. Bits 17 to
23 of ``res_tdata`` leave the list of constant outputs in section Port
budgets, and revision 2's views have arcs for them.

Revision 2's views are written from its routed database by ``make
rev2-views`` (run 022), in the same way as release 1.0's, and ``make
rev2-view-timing`` compares them with the routed block. Inputs agree within
0.6 ps, and the new outputs ``res_tdata[17]`` to ``[23]`` within 1 ps. The
chip must add the guard bands below when it times revision 2 through its
views, measured the same way and rounded up to 0.5 ps:

==================  ======  ======  ======  =======
Output, revision 2  Check   SS      TT      FF
==================  ======  ======  ======  =======
``res_tvalid``      setup   7.0 ps  8.5 ps  10.5 ps
``res_tdata[16]``   setup   7.0 ps  7.5 ps  9.0 ps
``res_tlast``       setup   4.0 ps  4.0 ps  4.5 ps
``disp_tready``     setup   1.5 ps  1.5 ps  1.5 ps
``axil_rvalid``     hold    2.5 ps  none    none
``axil_bvalid``     hold    2.0 ps  none    none
==================  ======  ======  ======  =======

The means of both clocks, the port-register skew (42.2 ps at SS, now over
410 ``clk`` port registers with the seven new result flops) and the clock
pins are release 1.0's, since the ECO kept the tree and its leaves.

Release 2.1
-----------

Release 2.1 repairs two faults of release 2.0 as a second ECO, on release
2.0's routed database. At the ports it differs from release 2.0 in two things:

- ``res_tvalid`` is gated by the core's reset copy at the port, as section
  Resets gives it, so it is low from the second cycle of a core reset. In
  releases 1.0 and 2.0 only the trace-back's register clears it, through the
  same copy, so it can stay high in the first two cycles of a core reset and
  a frame's last word can leave uncounted in the second.
- The words and beats that the block drops after a mismatch or a core reset
  follow the rule of the Stixel engine specification, section Framing and
  resynchronization.

Nothing else changes at the ports: the port list, pins, clocks and their
means, budgets and abstract are release 2.0's. The ECO added 16 flops on one
clock leaf and moved four of that leaf's flops to a new clock buffer, none
of them a port register.

Release 2.1's views are written from its routed database by ``make
rel21-views`` (run 027), and ``make rel21-view-timing`` compares them with
the routed block as above. Inputs agree within 0.6 ps. Its SPEF, unlike
release 2.0's, gives each via the kit's resistance, as sign-off's extraction
does. ``res_tvalid`` now leaves through an AND of two flops, the
trace-back's output register and the core's reset copy behind its buffer
tree. Its arc from ``clk`` in both views, the early one too, follows the
reset copy's path, the later of the two, so hold through the views is
optimistic by the difference. Why the view writer takes that path for the
early view was not traced. The block's own hold slack on ``res_tvalid``
under the plain constraints is +762.2 ps at SS, +554.5 ps at TT and +432.8 ps
at FF. The chip must add the guard bands below when it times release 2.1
through its views, measured the same way and rounded up to 0.5 ps:

===================  ======  ========  =======  =======
Output, release 2.1  Check   SS        TT       FF
===================  ======  ========  =======  =======
``res_tvalid``       setup   7.5 ps    9.0 ps   11.0 ps
``res_tvalid``       hold    164.5 ps  98.5 ps  66.0 ps
``res_tdata[16]``    setup   7.0 ps    7.5 ps   9.0 ps
``res_tlast``        setup   4.0 ps    4.0 ps   4.5 ps
``disp_tready``      setup   1.5 ps    1.5 ps   1.5 ps
``axil_rvalid``      hold    2.5 ps    none     none
``axil_bvalid``      hold    2.0 ps    none     none
===================  ======  ========  =======  =======

Open items
----------

The per-layer RC fit (``rc_fit``) misses both of its targets, and the block
is not signed off as a whole while it stands. The fit gives the flow's stages
their wire estimates before detailed routing. In run 018, values fitted on
its own route bring 75.5% of nets within 15% of OpenRCX on net capacitance,
against 90%, and the slack of 150 of the 200 worst endpoints within 30 ps,
against all 200. The views and every
timing figure in these notes rest on the OpenRCX extraction of the routed
block, not on the fit.

The kit gives the SRAMs a typical timing view only, which sign-off derates by
10% at every corner. Every timing figure through an SRAM is therefore an
estimate. This includes the block's worst hold path at sign-off (+4.7 ps at
FF, run 018, into an SRAM's write data) and the SRAMs' own share of the power
and IR drop above.

The views were read into a parent of one instance, not into a chip, and only
the ``func`` views were compared with the block. DRC ran on 144 of the die's
720 windows, as sign-off draws them. Because the kit has no LVS deck,
sign-off traced the GDS's metal and vias to the cells' pins without extracting
devices. The shift-mode IR drop comes from ``make shift-ir``, a static solve
from one random scan load with no dynamic drop, and sign-off does not judge
it.
