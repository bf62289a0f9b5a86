Head flow rebuilt from a clean checkout
=======================================

This run took a fresh clone of commit 384d974 (the flow of eb1d7ce, with
``make views`` added after the finishing stage) through ``make signoff`` in
another folder, from an empty build folder. It passed sign-off with figures
that differ from run 011's, because the two runs parted at global route.
Once it had finished, the clone was brought to commit b52603d and ``make
views view-timing`` ran on the same database.

Where the runs parted
---------------------

Every report up to the clock tree is equal to run 011's (placement and tree
timing, hold repair counts, cells, scan chains). The tree's databases differ
in 3 bytes, in a link of the instance table, while both hold the same
instances. Global route then needed 4 extra iterations against run 011's 5,
and everything after it differs::

    run 011   [INFO GRT-0111] Final number of vias: 452516
    this run  [INFO GRT-0111] Final number of vias: 452538

==================================  ================  ================
Stage figure                        Run 011           This run
==================================  ================  ================
Setup at global route, SS           +24.2 ps          +4.0 ps
Hold cells added at global route    729               574
Router markers after each pass      16,034 / 1,752 /  16,048 / 1,787 /
                                    947 / 40 / 1 /    1,061 / 31 / 3 /
                                    1 / 0             3 / 0
Route stage                         3,861 s           4,683 s
Setup at the finishing stage, SS    +30.4 ps          +18.9 ps
==================================  ================  ================

Runs 010 and 011 repeated each other exactly in one folder. A run in
another folder is therefore not an exact repeat, although it is an equally
valid run of the same flow. The cause of the 3-byte difference was not
traced. (Run 016 traced it later: the bytes are the orientation of one cell
that ``optimize_mirroring`` flips in some runs of the tree stage and not in
others, in any folder.) The route stage took 822 s longer, with more markers left after
the router's second and third passes.

Sign-off
--------

``signoff run`` gave SIGNOFF PASS with 28 checks; the lock check does not
apply to a checkout outside the project's own folder. The record check
passed, so the main figures lie within 2% of ``runs/signoff.csv`` (run
011's).

==================================  ================  ================
Figure                              Run 011           This run
==================================  ================  ================
Setup, SS (worst)                   +33.5 ps          +21.0 ps (R4 gating
                                                      check, ``reg_phase``
                                                      to the gate's ENA)
Setup, TT / FF                      +72.4 / +83.2 ps  +72.5 / +83.2 ps
Hold, SS / TT / FF                  +12.6 / +12.7 /   +6.7 / +8.9 /
                                    +5.5 ps           +5.1 ps
Port skew (limit 56.1 ps)           49.0 ps           43.2 ps
Clock slew at TT (limit 60 ps)      58.32 ps          54.47 ps
IR drop, func                       0.99%             0.99%
Power, workload at TT               72.68 mW          72.70 mW
Cells                               51,440            51,292
Cell area                           7,189 um2         7,174 um2
Wire                                615,246 um        618,083 um
Vias                                529,441           531,921
==================================  ================  ================

The project's own scripts: scan flush passed (13,280 bits on 16 chains),
the four-state simulation passed, the floorplan check passed 10 of 10, SLVT
share 11.87%, shift-mode IR drop 0.329% and 0.341%, and the stage margins
passed (global route +4.0 ps against its 34 ps margin). The RC fit reached
75.2% of nets (75.3% on the routed lengths) and the slack check 109 of 200
endpoints. Its largest misses are input-register paths on ``disp_tdata``
(up to 165 ps optimistic), which gained hold cells at global route after
the estimate was taken. The ``make signoff`` target took 2 h 28 min.

Views
-----

The views of 384d974's script passed their check in the run. With the
scripts of b52603d, ``make views`` passed again and ``make view-timing``
gave the same picture as on run 011's database (run 012): inputs agree but
for ``rst_n``, outputs read 2.3 to 36.6 ps worse on setup and 3.5 to 61.1 ps
better on hold.

Not done
--------

- Run 011 stays the run behind the README's figures. This run shows that
  the head flow signs off from a clean checkout, with the worst SS setup
  12.5 ps lower.
- The 3-byte difference in the tree's database and its effect on global
  route were not traced to their source.
