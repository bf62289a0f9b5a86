Hand-off views of run 011
=========================

This run wrote the hand-off views from run 011's final database (flow of
commit eb1d7ce) with the new ``make views``: the GDS, netlist and SPEF as the
finishing stage left them, an abstract, and a Liberty timing view with the
resolved constraints for each mode at SS, TT and FF. Six OpenROAD sessions of
two threads each, one corner and one mode a session, took 88 s together.
``scripts/check_views.py`` passed on the result::

    keep-out [82.992, 102.18, 112.992, 132.18] open in the abstract on M1, M2, M3, M4, M5
    func: 158 delay tables compared across the corners
    shift: 144 delay tables compared across the corners
    VIEWS PASS: build/views

Nothing in the flow before the views changed, so run 011's sign-off stands
for the block.

What the first views showed
---------------------------

The first FF view, written with the block's sign-off constraints as they
stand, had no arcs on 61 inputs and 54 outputs, among them every AXI4-Lite
port and ``reg_rst_n``. ``write_timing_model`` relates every arc to a clock
port and drops the ports whose registers a clock generated inside the block
launches or captures, here ``reg_clk`` on the register clock gate's output.
The views session now deletes ``reg_clk`` after reading the constraints, so
those registers are clocked by ``clk`` through the gate. The ports left
without arcs are then only the constant outputs (``res_tdata[31:17]``, the
AXI4-Lite responses, four read data bits), the unread inputs that sign-off's
configuration lists, ``scan_en``, and the supplies.

===========================  ===============  ===============
FF view, ``func``            As first written  ``reg_clk`` out
===========================  ===============  ===============
Inputs without arcs          61               16
Outputs without arcs         54               23
Outputs with clock arcs      34               70
===========================  ===============  ===============

Two properties of the model were measured rather than assumed. Clearing the
constraints' derates before writing the FF view left it unchanged to the last
digit, and so did setting the clock uncertainty to zero, so the views hold
nominal delays and the chip applies its own OCV and uncertainty. The driving
cell is left out of the view's constraints, because the model counts it into
every arc from the clock port. Its effect on this block's views was not
measured.

The two-corner trap
-------------------

A scratch session loaded SS and FF together, read the SPEF for each, and wrote
the FF and SS views with ``write_timing_model -scene``. The FF view took the
slow delays:

====================================  ==================  ==================
Arc at 2.88 fF                        Two corners loaded  One corner a session
====================================  ==================  ==================
``clk`` to ``res_tvalid``, FF         739.5 ps            408.8 ps
``clk`` to ``axil_rvalid``, FF        648.4 ps            360.8 ps
Latest clock tree path, FF            333.6 ps            341.7 ps
``clk`` to ``res_tvalid``, SS         723.7 ps            741.6 ps
====================================  ==================  ==================

``make views`` therefore writes each view in a session of its own. The check
requires every delay table of the views to grow from FF to TT to SS. With the
two-corner FF view in place of the real one it failed with 154 faults, the
first of them::

    func: axil_arready combinational cell_rise from reg_rst_n, entry 0: SS 71.92164, TT 52.83685, FF 56.61354 are not in corner order
    VIEWS FAIL: 154 faults in .../badviews

The keep-out in the abstract
----------------------------

``write_abstract_lef -bloat_occupied_layers`` covers each used layer over the
whole block, the keep-out included. An exact abstract written with the
keep-out's own routing obstructions removed has no shape inside the keep-out
on M1 to M5 and on the six implant layers, and 204, 110, 96 and 96 um2 of
shapes on M6, M7, M8 and M9. The views session opens the first group there.
The check reads the keep-out from the final DEF, and with the kit's default
abstract in place of ours (which covers M1 to M5 over the keep-out with the
block's own obstructions) it failed with 114 faults.

Not done
--------

- The views were not read back into a chip-level timing run, so the arcs have
  not been compared with flat timing of the block in a parent.
- The abstract gives the monitor in the keep-out no way out: the block's M6
  and M7 wires cross the keep-out and every layer is obstructed around it.
  The specification reserves no tracks for the monitor's connections.
- The scratch sessions for the two-corner trial, the derate and uncertainty
  trials and the exact abstracts are not committed.
