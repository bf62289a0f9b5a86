Per-layer RC fit, fifth attempt: wires beside wires
===================================================

The four earlier attempts (runs 004, 007, 009 and 010/011) fitted one
capacitance per layer and reached at most 75.4% of nets within 15% on run
011's route, against the 90% that the specification asks for. This run asks
what the rest of the spread is, and whether any estimate made before
detailed routing could follow it. It ran the new ``make rc-neighbours`` on
run 011's routed database (``5_4_route.odb``, before its ECO), with the
``nets.csv`` that run 011's ``make rc-fit`` wrote from the same database.
It took 30 s at commit e32c562.

Method
------

``scripts/dump_wires.tcl`` writes every routed wire shape, every supply strap
on M1 to M7, the route guides that global route left in the database, and
the track grids. ``scripts/rc_neighbours.py`` draws each layer on a raster of
its tracks by 50 nm and measures, for each net, the length over which the
track on either side holds another net or a strap. It then fits the 6,977
nets over 20 um four ways, each by least squares on the relative error of
net capacitance and refitted on the nets within 30%:

- one value per layer on the routed lengths, as before;
- a second value per layer for the wire that global route's guides expect
  beside it, from the share of each 0.57 um gcell's tracks (12 to 16 per
  layer) that other nets' guides take;
- the same from the routed wires over four tracks on either side;
- the same from the adjacent routed tracks themselves.

The figures are in-sample, judged on the nets they were fitted to, with 12
values for 6,977 nets.

Report
------

From ``make rc-neighbours``::

    Model                                   Within 15%  Wire 5th Wire 95th      M2      M3      M4      M5      M6      M7
    per-layer C on routed lengths                73.3%    -23.3%    +41.8%  0.1640  0.1432  0.1832  0.1951  0.1391  0.2005
    with global-route guide density              80.3%    -23.5%    +26.8%  0.1205  0.0872  0.1427  0.1173  0.1202  0.1552
      its neighbour term                                                    0.1113  0.0919  0.0679  0.0809  0.0589  0.0820
    with routed density, 4 tracks a side         83.5%    -21.9%    +24.0%  0.1195  0.0907  0.1459  0.1025  0.1200  0.1578
      its neighbour term                                                    0.0775  0.0819  0.0693  0.0846  0.0522  0.0659
    with routed neighbours                       97.5%    -15.6%    +10.9%  0.1171  0.1011  0.1433  0.1079  0.1214  0.1370
      its neighbour term                                                    0.0550  0.0626  0.0619  0.0734  0.0746  0.0712

The first row is 2.1 points under the 75.4% of ``make rc-fit``, whose
search counts nets within 15% directly instead of fitting the error.

What it shows
-------------

A wire's capacitance on this block is set mostly by whether the tracks next
to it are taken. With that length as a second value per layer (about 0.06
to 0.07 fF/um for each side taken, on top of 0.10 to 0.14 fF/um), 97.5% of
nets come within 15%. Global route does not know the tracks: it knows how
full each gcell is, and that gives 80.3%. Even the routed density over four
tracks on either side, finer than a gcell, gives only 83.5%. So the
capacitance target needs the neighbours that detailed routing picks, and no
estimate made before it reaches 90% on this block, per-layer or
density-aware. The specification's target reads as a pre-route figure, and
this run found no way to meet it as one.

``estimate_parasitics`` takes one value per layer, with no density term, so
a density-aware estimate would also need parasitics written outside the
resizer, which re-estimates every net it changes. For 5 more points against
a 90% target that was not done, and the stages keep the values of
``flow/layer_rc.tcl``.

The slack target (153 of 200 endpoints within 30 ps at best) is not helped
by capacitance per micrometre: run 011 traced its misses to hold cells that
global route adds after the tree, clock-gate enable nets routed across an
SRAM at nearly twice their Steiner length, and single sinks of high-fanout
nets.

Checks of the script
--------------------

``rc_neighbours.py`` stopped with an error and exit status 1 on a
``wires.csv`` cut to its first 100,000 lines (5,787 nets of ``nets.csv``
without a wire) and on a track line with a missing field. It judges no
limit, so it prints figures and no pass or fail.

Not done
--------

- The guide-density model was fitted on the routed lengths, which favours
  it; on global-route lengths it would do no better.
- Only run 011's route was measured, not run 013's.
- Coupling to the layers above and below, and vias, are not modelled; the
  97.5% row shows that they are not needed for the target.
- No stage uses either neighbour term.
