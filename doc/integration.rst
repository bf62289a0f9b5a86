Stixel engine integration notes
===============================

``stixel`` is handed to the chip as one hard block: a routed layout of
291.816 x 234.360 um with its own power mesh up to M9, its abstract, its
netlist and parasitics, and a timing view for each mode and corner. This note
gives what the chip level needs to place, power, clock and time it. Figures
come from run 011's final database and the views that ``make views`` wrote
from it. The kit gives the SRAMs a typical timing view only, so every timing
figure that passes through an SRAM is an estimate.

Views
-----

``make views`` writes the views to ``build/views/`` from the final database
and checks them with ``scripts/check_views.py``.

=================================  ==========================================================
File                               Contents
=================================  ==========================================================
``stixel.gds``                     Layout. The SRAMs have no layout in the kit and stay empty
                                   cells (``fakeram7_*``), so the chip's merge must allow them.
``stixel.lef``                     Abstract: pins, and obstructions on M1 to M9 over the whole
                                   block except the keep-out (below)
``stixel.v``                       Netlist, without fill and tap cells and without supply ports
``stixel.spef``                    OpenRCX parasitics. The kit has one set of extraction rules,
                                   so the file serves every corner.
``stixel_MODE_CORNER.lib``         Timing view, for ``func`` and ``shift`` at SS, TT and FF
``stixel_MODE_CORNER_early.lib``   Early timing view of the same mode and corner, for min
                                   delays (below)
``stixel_MODE_CORNER.sdc``         The block's own constraints in that mode, resolved at that
                                   corner, for timing the netlist with its SPEF
=================================  ==========================================================

Each timing view is written by an OpenROAD session that loads one corner
only. With two corners loaded, the fast view takes the slow corner's delays:
in a trial on run 011's database, the FF view of a two-corner session gave
739.5 ps from ``clk`` to ``res_tvalid`` where a session of its own gives
400.6 ps (both at 1.44 fF). The check therefore requires every delay of the
views to grow from FF to TT to SS, and every port of the netlist to appear in
the abstract and in every view.

The views are written from the block's constraints without their derates,
clock uncertainty, input driving cells and output loads, so they hold
nominal delays, and the chip applies its own derates, uncertainty and loads
to them as to any cell. With the driving cells in place, the model counted
the driver of ``clk`` into every arc (8.2 ps on ``clk`` to ``res_tvalid`` at
FF), and with the loads in place every output table read as if 10 fF more
were on the pin (about 34 ps at SS). ``VDD`` and
``VSS`` appear in the views as inputs without arcs.

Placement and pins
------------------

The block is placed in its own orientation (R0). Pins lie on two edges
only, and each row below gives the span of the pin centres.

===============================================  =====  =====  =====================
Ports                                            Edge   Layer  Span (um)
===============================================  =====  =====  =====================
``disp_tdata`` bits 0 to 127                     west   M4     y 3.6 to 105.8
``disp_tdata`` bits 128 to 255                   west   M4     y 128.6 to 230.8
``foot_*``, ``disp_tvalid``, ``disp_tready``,    west   M4     y 106.4 to 128.0
``disp_tlast``, ``disp_tuser``, ``rst_n``
``axil_*``, ``reg_rst_n``                        south  M5     x 3.5 to 61.1
``res_*``                                        south  M5     x 66.0 to 72.8
``scan_in``                                      south  M5     x 111.4 to 117.9
``reg_phase``, ``clk``, ``scan_en``              south  M5     x 157.6 to 162.3
``scan_out``                                     south  M5     x 201.9 to 208.4
===============================================  =====  =====  =====================

The keep-out for the chip's process and thermal monitor lies at x 82.992 to
112.992 um and y 102.180 to 132.180 um in the block's coordinates. It holds no
cell or macro, and the block has no shape on M1 to M5 or on the implant
layers inside it, so the abstract leaves those layers open there. The
block's M6 to M9 power mesh and some of its M6 and M7 signal wires cross it.
Everywhere else the abstract obstructs M1 to M9, so no chip wire may cross
the block, and the abstract offers the monitor no way out of the keep-out.
The monitor's connections need tracks that the block does not reserve yet.

Power
-----

``VDD`` and ``VSS`` are M9 straps of 1.6 um that run the full height of the
block, alternating, each net on a 21.6 um pitch. The chip joins them from its
own grid. The block draws 72.7 mW at TT in the full-rate workload (sign-off
of run 011, with the SRAMs at their assumed 2 mW and 1 mW). Its own static
drop, fed at every M9 strap, was 0.98% on ``VDD`` and 0.99% on ``VSS`` in
``func`` (sign-off) and 0.33% and 0.34% in ``shift`` (``make shift-ir``, an
estimate). Since the drops add, the chip's grid must bring the supply to the
straps within the remaining 1.5% of the 2.5% allowed on each rail.

Clock
-----

``clk`` is the only clock port, at 891 MHz in ``func`` and 100 MHz in
``shift``. The register clock, ``reg_clk``, is made inside the block by a
clock gate on ``clk`` that ``reg_phase`` enables, so the chip drives
``reg_phase`` high in the core cycle that ends at each of its own
register-clock edges and keeps it toggling through the register reset.

Every port budget counts from the mean clock arrival at the block's
registers, so the chip must balance the block's registers with its own, not
the ``clk`` pin. The views give the block's insertion delay as its clock tree
paths:

======  ======================  ======================
Corner  Earliest, rise / fall   Latest, rise / fall
======  ======================  ======================
SS      381 / 404 ps            570 / 606 ps
TT      279 / 292 ps            421 / 444 ps
FF      220 / 229 ps            342 / 361 ps
======  ======================  ======================

The earliest figure is the register clock pin that the edge reaches first,
and the latest the one it reaches last. The ``shift`` views give the same
figures within 0.2 ps.

Timing at the chip
------------------

The specification's budgets apply at the pins: 560 ps each way on the
disparity stream, 450 ps on the foot link, 500 ps on the result stream,
1.2 ns each way on AXI4-Lite, 400 ps in on ``rst_n`` and 800 ps in on
``reg_rst_n``, and half a period for every other port and for every port in
``shift``. The block meets its side of each in sign-off. The hold checks of
the views are large (up to 426 ps at SS), because a budget's zero minimum
delay counts from the registers' clock arrival and not from the pin.

A timing model relates every arc to a clock port, so the views take
``reg_clk`` out and time the AXI4-Lite ports and ``reg_rst_n`` from ``clk``
through the register clock gate, with its latency. Timed with the views
alone, a path between these ports and the chip's register clock therefore
gets one core cycle, 1,122 ps, where the block gives it a register cycle of
2,244 ps. The chip can meet the tighter figure, or give these ports a setup
multicycle of two core cycles with the matching hold. The reason for such an
exception is the assertion in ``stx_reg_clock`` that ``reg_clk`` rises only
at a core edge that ends a ``reg_phase`` high cycle.

A timing view has one delay table for each arc, from the late analysis. The
block's early analysis takes the lower end of each cell pin's capacitance
range in the kit's Liberty, about 73% of the nominal value, so its clock and
output paths are faster, and a view of late delays alone read hold at the
outputs up to 34.2 ps optimistic at SS. Each mode and corner therefore has a
second, early view. Its delay arcs come from a model session that reads
Liberty copies with the lower ends as nominal values, and its setup and hold
arcs from the nominal view, because those already pair early data with a
late clock. The chip reads the two as a min and max pair, for example in
OpenSTA::

    read_liberty -corner SS -max stixel_func_SS.lib
    read_liberty -corner SS -min stixel_func_SS_early.lib

``make view-timing`` times every port through each ``func`` pair in a parent
netlist in this way, and compares it with the routed block under the same
plain constraints (an ideal ``clk``, zero delay on every other port, 10 fF on
every output, no derate). On the inputs the views agree with the block
within 0.7 ps. On the outputs:

=======  ====================  ====================
Corner   Output setup (ps)     Output hold (ps)
=======  ====================  ====================
SS       +0.5 to +5.9          -6.6 to +2.0
TT       +0.4 to +7.7          -8.3 to +0.8
FF       +0.5 to +9.8          -10.3 to +0.3
=======  ====================  ====================

Each entry is the slack through the views less the block's own, over the 70
outputs with arcs, so a positive figure is optimistic. Setup is within
0.7 ps on every output but ``res_tdata[16]``, ``res_tvalid`` and
``res_tlast``, which have about 10 fF of wire inside the block that the view
gives as pin capacitance without its resistance. On hold the only optimistic
outputs are ``axil_rvalid`` and ``axil_bvalid`` (2.0 and 1.6 ps at SS, on
their arcs from ``reg_rst_n``). The chip should allow 10 ps of setup on those
three outputs and 2 ps of hold on those two, or time them flat from
``stixel.v`` and ``stixel.spef``.

Both resets are synchronous and active low. Each one also gates its domain's
ready outputs within the cycle, so the views carry combinational arcs from
``rst_n`` to ``disp_tready`` and ``foot_ready``, and from ``reg_rst_n`` to
``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid`` and
``axil_rvalid``.

Scan
----

The block has 16 chains of 414 or 415 scan flops, stitched by placement, with
``scan_en`` on every clock gate's test enable. Shift runs at 100 MHz with both
resets held inactive, and the block holds every SRAM chip enable low while
``scan_en`` is high. Each flop passes on its inverted output, so chains 3, 6,
9, 12 and 15 invert from ``scan_in`` to ``scan_out`` and the others do not
(``make check-scan``). Chains 1, 2 and 3 each hold one lockup latch where they
pass between the ``clk`` and ``reg_clk`` flops.
