Hand-off views: output load and early views
===========================================

Run 012's views were 4.5 to 36 ps pessimistic on setup and 6.6 to 62 ps
optimistic on hold at the outputs at SS (``make view-timing``). This run
found the main cause, changed ``flow/views.tcl`` (commit e32c562), and
wrote the views of run 011's final database again with ``make views
view-timing`` (3 min 10 s), and then again with early views (3 min 27 s,
commit 04e22cf). Nothing before the views changed, so run 011's
sign-off stands.

Cause
-----

The setup error was nearly the same on every registered output (-32 to
-36 ps at SS) whatever the port's own wire, so the earlier guess of a port
wire counted twice did not fit it. A scratch view with every output pin's
capacitance set to zero showed that: it moved ``res_tvalid`` (9.6 fF of
port wire) from -32.2 to -1.3 ps, but left ``res_tdata`` and
``axil_rdata`` at -33 to -35 ps. Their tables were the block's delay at 10
fF more than the index: the model session read the SDC's ``set_load 10`` on
every output, and ``write_timing_model`` kept it under each table's load.
The parent then adds its own 10 fF.

The model session now strips ``set_load`` along with ``set_driving_cell``,
the derates and the uncertainty. The resolved SDC that goes with each view
still holds the 10 fF, since it gives the conditions that the block was
signed off under.

Figures
-------

Slack through the view less the block's own, over the 70 outputs with arcs
(a positive figure is optimistic):

=======  ==================  ==================  ==================  ==================
Corner   Setup, run 012      Setup, this run     Hold, run 012       Hold, this run
=======  ==================  ==================  ==================  ==================
SS       -36.0 to -4.5       +0.5 to +5.9        +6.6 to +62.3       +1.1 to +34.2
TT       -22.2 to -3.1       +0.4 to +7.7        +4.5 to +43.2       +0.2 to +22.6
FF       -15.1 to -2.3       +0.5 to +9.8        +3.5 to +30.8       +0.1 to +16.6
=======  ==================  ==================  ==================  ==================

On the inputs, setup moved from -10.1 to +0.6 ps at worst (``rst_n``, whose
arcs end at the ready outputs), and hold stays within 0.1 ps.

What is left
------------

Setup is now 0.4 to 0.7 ps optimistic on every output but three. The three,
``res_tdata[16]``, ``res_tvalid`` and ``res_tlast``, have 9.4 to 10.0 fF of
wire inside the block between the port buffer and the pin, which the view
gives as the pin's capacitance. The parent loads the table with it but not
with the wire's resistance, so these read 5.8 to 5.9 ps optimistic at SS
and up to 9.8 ps at FF. Across the 70 outputs the error follows the pin's
capacitance (correlation 0.996 at SS).

Hold stays optimistic by up to 34.2 ps at SS. Each arc has one table, from
the late analysis. The block's early analysis takes the lower end of each
cell pin's capacitance range, which the kit's Liberty gives at about 73% of
the nominal value, and so reaches the flop sooner. On ``res_tvalid`` at SS
the clock arrives at its flop at 507.6 ps in the late analysis and 488.8 ps
in the early one, and the output reaches the pin at 751.1 and 702.6 ps (the
early path on the falling edge).

Early views
-----------

``make views`` now also writes ``stixel_MODE_CORNER_early.lib``. Its model
session reads Liberty copies under ``build/`` whose nominal rise and fall
capacitances are the lower ends of the ranges (``early_view`` in
``flow/corner.tcl``, which stops if any range does not follow its nominal
value), so the late analysis that ``write_timing_model`` characterizes
times the early paths. ``make view-timing`` reads the pair with
``read_liberty -max`` and ``-min``.

The first early views fixed the outputs but made input hold optimistic by up
to 25.5 ps at SS: their hold arcs came from a clock tree timed with the early
capacitances as well, where the block's own hold check pairs early data with
a late clock. ``scripts/merge_view_checks.py`` therefore copies every setup
and hold arc (726 in ``func``, 722 in ``shift``) from the nominal view into
the early one, and stops when the two views' sets of check arcs differ (as
it did on a nominal view with one hold arc renamed). ``check_views.py`` now
also requires every delay table of an early view to be at or below the
nominal one; 468 of 474 ``func`` tables are below.

=======  ====================  ====================  ====================
Corner   Output hold, late     Output hold, with     Input hold, with
         view only (ps)        early view (ps)       early view (ps)
=======  ====================  ====================  ====================
SS       +1.1 to +34.2         -6.6 to +2.0          -0.0 to 0.0
TT       +0.2 to +22.6         -8.3 to +0.8          -0.0 to 0.0
FF       +0.1 to +16.6         -10.3 to +0.3         -0.0 to 0.0
=======  ====================  ====================  ====================

The outputs left optimistic on hold are ``axil_rvalid`` and ``axil_bvalid``
(2.0 and 1.6 ps at SS), on their combinational arcs from ``reg_rst_n``. The
most pessimistic are ``res_tvalid`` and ``res_tlast``, with their long port
wires. Setup through the pair is as in the table above. ``check_views.py``
passed on the final views, and the integration notes now describe the pair.

Not done
--------

- The early views were read into a parent of one instance, as the late ones
  were, not into a chip. Only the ``func`` views were timed there.
- The scratch sessions (zeroed output capacitances, the path reports) are
  not committed.
