Run 025: release 2.1 with res_tvalid gated by the reset copy meets timing
=========================================================================

Run 025 is release 2.1's ECO again, on 4bfb327, in run 024's build folder
(release 1.0 and release 2.0 as run 024 rebuilt them). Two things changed
since run 024: the design gates ``res_tvalid`` by the core's reset copy
alone (a057d8f), and the repair stage runs three rounds with two new rules
(4bfb327). The ECO meets setup and hold at both corners.

Why the gate changed
--------------------

Run 024 gated ``res_tvalid`` with ``rst_n`` and the reset copy, like the
ready outputs. That path runs from the ``rst_n`` pin on the west edge to the
``res_tvalid`` pin on the south edge, about 195 um, with 188 ps for it
(1,122 - 400 - 500 - 34), through a layout whose pins and cells are fixed.
It missed by 116.0 ps. Run 024's probes of cell changes (twins of the shared
gates, a repeater) gained at most 5.2 ps on the placement estimate; routing
the long wire on upper layers was not tried. The repair needs ``res_tvalid``
low from the second cycle of a core reset at the latest, the first cycle in
which the core is held in reset, and the reset copy alone gives that: the
copy is high from that cycle on, and the trace-back is reset by it. The AND with the copy is a path from a flop, with
the port's full 500 ps budget behind it.

What that costs, and what the documents now say: in the first cycle with
``rst_n`` low ``res_tvalid`` follows the trace-back, so a word offered then
can still be taken at the edge that ends it. That edge is the first at which
the core is in reset, and the trace-back takes the word as sent. If it is a
frame's last, the frame's event is raised at that edge and cut by the reset
at the next, so it lasts one core cycle and is counted only if ``reg_phase``
is high in that cycle. A mismatch found in the first cycle of a reset is
counted by the same rule. The trace-back needs no gate of its own: every one
of its registers that outlasts the reset is reset by the same copy.

The RTL patch, bench, formal harness and faults changed with it
(a057d8f). The bench now requires ``res_tvalid`` low in every cycle after an
edge that samples ``rst_n`` low, keeps the running frame's records through
the edge that ends the first reset cycle, and expects the event of a last
word taken there by the ``reg_phase`` rule. Two faults replace the pin gate's
two: ``rel21_valid_ungated`` (``res_tvalid`` straight from the trace-back,
as in release 2.0) and ``rel21_event_outlasts_reset`` (the frame event left
out of the core reset). Planted by hand into a copy and run in Verilator,
both fail ``+test=resets``: the first at cycle 355377 with "res_tvalid high
after an edge that sampled rst_n low", the second on ``STATUS`` and
``FRAME_COUNT`` (register 18 reads 5, expected 3). The release 2.1 bench on
release 2.0's RTL still fails its resets, framing and resync runs::

    resets   ERROR cycle 355377: res_tvalid high after an edge that sampled rst_n low
    framing  ERROR cycle 359845: foot word of column 1 taken before the last beat of column 0
    resync   ERROR cycle 147231: beat 1 of column 0 taken before its foot word ...

On the patched copy, sign-off's function checks passed (bench 11 of 11,
146 / 71,177 / 2 cycles; coverage; mutants, survivors 12 and 94, release
2.0's two: ``u_prefix_odd.macro_write_enable`` and ``u_traceback.last_sent``
stuck at 1), and ``make rel21-prove-mutants`` ended PROVE PASS with the
trace-back invariants of release 2.0 (the design proof 13 s, the longest
proof 695 s).

The repair rules
----------------

Run 024's layout left a 385 ps edge at ``u_recursion.band_cost[31]``'s scan
input and two FF hold misses. Both came from the last repair round:

- The new reader flops go into the shortest chains, and two of them sit
  about 177 um from their chain neighbours. The first round puts an edge
  buffer at the driver of each slow scan net; on such a wire the buffer
  still sees the whole wire, and sizing it up (BUFx5 to BUFx8 in the last
  round) gained nothing. From the second round on, an edge buffer of an
  earlier round whose net is still slow gets a second buffer halfway to its
  slow pins. Run 025's second round did so on ``u_reader.column_lead[9]``'s
  scan input (440.3 ps at SS) and ``band_cost[31]``'s (406.8 ps).
- The 16 new flops hang on one clock leaf (``clknet_leaf_4_clk_regs``),
  which the first round sizes to BUFx16f and the second splits with a new
  BUFx4 for its slow pins. The FF session after that reads hold through the
  new clock net with no extracted wire: run 025's second FF session saw
  +5.7 ps, and the third round's FF session, on that round's extraction,
  saw -8.8 ps on the same flops and added four hold cells. So there are now
  three rounds, and the last adds no clock buffer.

Revision 2's rules pass neither setting. The change in
``flow/rev2_repair.tcl`` made make run revision 2's repair rounds again in
this folder; its second round again touched no net, and its final database
stayed ``bcd5c3f2...``.

The ECO
-------

The cone comparison found 21 endpoints: the 16 new reader flops, four reader
flops that read a new register, and ``res_tvalid``; 254 gates came from the
new netlist. The patch added 270 cells (16 flops), removed 53 (49 gates of
the reader's old drop and ready logic and 4 hold cells on its paths),
stitched the flops into the chains (416 or 417 flops each) and routed 713
nets with every other wire held. Stage times on this machine:

=========================  =====================================  ======
Stage                      Work                                   Time
=========================  =====================================  ======
synthesis                  release 2.1's RTL                      182 s
patch and its route        270 cells, 713 nets                    1,061 s
round 1                    7 edge buffers, 1 clock buffer sized,  1,095 s
                           8 hold cells; 67 nets routed
round 2                    2 halfway buffers, 1 clock buffer,     1,113 s
                           1 port buffer sized; 18 nets routed
round 3                    4 hold cells; 19 nets routed           1,001 s
finishing                  fill, extraction, reports              233 s
=========================  =====================================  ======

Every route ended with no router violation. The finishing stage's timing,
one corner a session on its own extraction::

    setup func  SS  wns     17.3 ps  tns        0.0 ps
    hold  func  SS  wns     10.0 ps  tns        0.0 ps
    setup func  FF  wns     81.6 ps  tns        0.0 ps
    hold  func  FF  wns      5.6 ps  tns        0.0 ps

The worst setup path at SS is ``disp_tuser[0]`` into
``u_reader.beat_user[0]`` through the port buffer that the first round added
(+17.3 ps); ``res_tvalid`` has +59.8 ps. The block has 51,588 cells,
7,211 um2, SLVT 11.94% (``make rel21-check-final``, which also passes the
floorplan checks, 10 of 10), and its final database has MD5
``d2407ca7442cb467411f1a9239f9a1ae``.

The frozen check and goals
--------------------------

The first frozen check of this layout against release 2.0's database found
ports, pins, pin order and outline unchanged, 54 placement changes (the 53
removed cells and the leaf's clock buffer, moved by legalization when it was
sized up) and 22 clock-tree changes (that buffer, the new clock buffer, the
four vote-lane flops moved to it and the 16 new flops), and measured 293
cells added, 53 removed, 2 resized, 1 moved and 807 nets rerouted.
``signoff/stixel_rel21.toml`` now excepts exactly those 75 names and bounds
the ECO at a quarter more, at least 4: 367, 67, 6, 5 and 1,009. A first
list also named revision 2's edge buffer that the first round sized up,
which is no placement change, and the check failed on it ("names that match
no change"); without it the check passes 7 of 7.

``make rel21-net-changes``: 293 nets added, 53 removed, 141 with other
connections, 326 with the same connections but routed again.

Sign-off
--------

``signoff run signoff/stixel_rel21.toml --record`` on this layout, with the
configuration of 4dce933, gave SIGNOFF PASS with 30 checks and wrote release
2.1's 15 figures into ``runs/signoff.csv`` (870234e)::

    PASS  frozen       7 of 7 items passed, 253 s
    PASS  slack        36 of 36 items passed, 200 s
    PASS  electrical   13 of 13 items passed, 194 s
    PASS  parasitics   3 of 3 items passed, 187 s
    PASS  drc          3 of 3 items passed, 3020 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       24 of 24 items passed, 1160 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stixel_rel21: 30 passed; not applicable: antenna, rebuilt, levels, record

Its figures: setup +23.6 / +70.6 / +81.7 ps and hold +15.9 / +10.5 / +5.7 ps
at SS / TT / FF; port skew 42.0 ps; clock slew 55.8 ps; 72.75 mW at TT
(clock 3.55 mW); IR drop 0.998%; 51,588 cells, 7,211 um2, 623,756 um of
wire; coverage 100% of lines and 99.6% of branches; mutants 96.7% (control
95%); no DRC or router violation. An earlier attempt of the same run, beside
run 026's detailed route, was stopped by the kernel's out-of-memory killer
after its crossings check; its sign-off process had been given the highest
OOM score for that reason.

The project's own scripts on this layout: ``rel21-check-final``,
``rel21-check-scan``, ``rel21-check-xprop``, ``rel21-shift-ir`` (0.329% VDD,
0.341% VSS), ``rel21-net-changes``, ``rel21-test-model`` (109 passed),
``rel21-strays`` (425 s), ``rel21-prove-mutants``, ``rel21-views`` and
``rel21-view-timing`` pass. ``make rel21-stage-signoff`` fails::

    setup  func   SS         +17.3        +23.6        -6.3  over 5 ps
    hold   func   SS         +10.0        +15.9        -5.9  over 5 ps
    hold   shift  SS         +10.0        +15.9        -5.9  over 5 ps
    STAGE FAIL: 3 figures differ from sign-off by more than 5 ps

Both worst paths start at ports (``disp_tuser[0]`` into
``u_reader.beat_user[0]`` on setup, ``scan_in[3]`` into
``u_reader.config_copy[4]``'s scan input on hold), and the difference is the
register that the port budgets count from. The constraints take the register
whose clock arrival lies at the mean: on the finishing stage's extraction
that is ``u_pointer_store.staging[431]`` (512.9 ps late, 433.0 ps early at
SS), on sign-off's ``u_recursion.lanes[0].lane_unit.leaf[482]`` (506.3 and
438.5 ps). Sign-off's mean at SS is 472.4 ps, and the midpoints of the two
registers' early and late arrivals are 473.0 and 472.4 ps, so the choice
turns on a fraction of a picosecond; but the first, behind a clock gate,
spreads 12 ps more between its early and late arrival, and each port path
moves by about half of that either way. The stage's figures are the
pessimistic ones. Nothing in the flow was changed for it.

The views' comparison with the block gives ``res_tvalid`` a hold guard band
of 164.5 ps at SS (99.0 at TT, 66.5 at FF): both views' arcs from ``clk``,
the early one too, follow the reset copy's path, not the faster one through
the trace-back's register. The integration notes list it.

A rehearsal of ``.ci/run`` on a fresh clone of 05b9e1b with an empty HOME
passed in about 66 minutes, at the lowest priority beside this run's
sign-off and run 026's detailed route; it was not timed alone.
