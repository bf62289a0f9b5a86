Head flow without mirroring after the tree
==========================================

``make signoff`` ran on commit cf48809, whose clock tree stage no longer
runs ``optimize_mirroring`` (run 016). The build held run 011's synthesis,
floorplan, power grid, scan and placement, whose inputs are unchanged in
content, so the run started at the clock tree stage. It took 2 h 4 min.

Its tree database equals the four scratch runs of run 016 without
mirroring (md5 65bfda1c...), so the stage gave the same database in five
runs in three folders.

``signoff run`` gave SIGNOFF PASS, 29 checks, with the record check within
2% of run 011's figures::

    SIGNOFF PASS stixel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=7173.2 wire_length_um=6.1642e+05 power_mw=72.705
      setup_slack_ns=0.030675 hold_slack_ns=0.00469 ...

==================================  ================  ================
Figure                              Run 011           This run
==================================  ================  ================
Setup at the tree, SS               +47.3 ps          +44.4 ps
Setup at global route, SS           +24.2 ps          +17.4 ps
Hold cells added at global route    729               565
Setup at sign-off (worst)           +33.5 ps          +30.7 ps
Hold at sign-off (worst)            +5.5 ps           +4.7 ps
Power                               72.68 mW          72.71 mW
Cells                               51,440            51,279
==================================  ================  ================

The project's own scripts: scan flush, four-state simulation, floorplan
check (10 of 10), SLVT share (11.87%), shift-mode IR drop (0.329% and
0.341%) and views pass. ``rc-fit`` (75.5%) and ``rc-check`` (150 of 200)
fail as before. ``make margins`` failed at first because the seeded build
lacked the synthesis and placement timing reports; with run 011's copies
(same stages) it passes, with losses +16.1, -43.0, +27.0 and -11.0 ps.

Not done
--------

- The README's table still gives run 011's figures; this record gives this
  run's. No new layout picture was made.
- The run did not start from an empty build folder.
