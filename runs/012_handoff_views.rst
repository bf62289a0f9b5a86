Hand-off views of run 011
=========================

This run wrote the hand-off views from run 011's final database (flow of
commit eb1d7ce) with the new ``make views``: the GDS, netlist and SPEF as the
finishing stage left them, an abstract, and a Liberty timing view with the
resolved constraints for each mode at SS, TT and FF. Twelve OpenROAD
sessions of two threads each, one corner, mode and part a session, six at a
time, took 120 s together.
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

The first views were written after a read of the full SDC, followed by a
second read of a copy without ``set_driving_cell``. A second read does not
take back what the first one set, so those views still counted the driver of
``clk`` into every arc. The model session now reads only the copy, which also
leaves out ``set_timing_derate`` and ``set_clock_uncertainty``, and the
resolved constraints come from a session of their own: reading the SDC again
after ``write_timing_model`` in the same session stopped OpenROAD::

    [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
    10# sta::dbNetwork::vertexId(sta::Pin const*) const
    12# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)

Leaving the driving cell out moved ``clk`` to ``res_tvalid`` at FF from 408.8
to 400.6 ps (at 1.44 fF). Clearing the derates, and separately the clock
uncertainty, before ``write_timing_model`` had left the FF view unchanged, so
the model does not take them in; they are left out so that the view's
constraints say what the view holds.

The two-corner trap
-------------------

A scratch session loaded SS and FF together, read the SPEF for each, and wrote
the FF and SS views with ``write_timing_model -scene``. The FF view took the
slow delays:

====================================  ==================  ==================
Arc at 1.44 fF                        Two corners loaded  One corner a session
====================================  ==================  ==================
``clk`` to ``res_tvalid``, FF         739.5 ps            400.6 ps
``clk`` to ``axil_rvalid``, FF        648.4 ps            352.6 ps
Latest clock tree path, FF            333.6 ps            333.6 ps
``clk`` to ``res_tvalid``, SS         723.7 ps            723.7 ps
====================================  ==================  ==================

The SS view and the clock tree path agree, so the fast corner takes the slow
delays on the data path only. ``make views`` therefore writes each view in a
session of its own. The check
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

Views at a parent
-----------------

``make view-timing`` reads each ``func`` view into a parent netlist of one
instance and times every port with plain constraints (an ideal ``clk``, zero
delay on the other ports, 10 fF on every output, no derate or uncertainty),
and times the routed block with its SPEF under the same constraints. Slack
through the view less the block's own::

    SS: slack through the view less the block's own (ps)
      ports                  check  count    least     most
      inputs                 hold     363     -0.0      0.0
      inputs                 setup    363    -10.1      0.0
      outputs                hold      70      6.6     62.3
      outputs                setup     70    -36.0     -4.5

=======  ====================  ====================  ====================
Corner   Input setup (ps)      Output setup (ps)     Output hold (ps)
=======  ====================  ====================  ====================
SS       -10.1 to 0            -36.0 to -4.5         +6.6 to +62.3
TT       -6.7 to 0             -22.2 to -3.1         +4.5 to +43.2
FF       -4.9 to 0             -15.1 to -2.3         +3.5 to +30.8
=======  ====================  ====================  ====================

Input hold agrees on every port, and input setup on every port but
``rst_n``, whose paths through the combinational arcs to the ready outputs
read worse through the view. On the outputs the view is pessimistic on setup
and optimistic on hold. Each arc of the model has one delay table, which the
parent uses for its early analysis as well as the late one. The setup
pessimism may come from the block's own wire on each port (9.6 fF on
``res_tvalid``), which the view gives as the pin's capacitance and which the
parent then adds to the load the table is read at. That was not traced
further. The integration notes ask the chip to time hold at the block's
outputs flat, or to keep that margin.

A first summary grouped the ports by name alone and counted ``disp_tready``
and ``foot_ready`` with the inputs, which showed input hold as optimistic by
up to 15.1 ps. The summary now groups by direction as well.

Not done
--------

- The views were read into a parent of one instance only (``make
  view-timing``), not into a chip, and only the ``func`` views were compared.
- The abstract gives the monitor in the keep-out no way out: the block's M6
  and M7 wires cross the keep-out and every layer is obstructed around it.
  The specification reserves no tracks for the monitor's connections.
- The scratch sessions for the two-corner trial, the derate and uncertainty
  trials and the exact abstracts are not committed.
- ``make view-timing`` is a diagnostic and judges no limit, so it was not
  made to fail on a bad input. It stops on an unparsed slack or a port timed
  on one side only.
