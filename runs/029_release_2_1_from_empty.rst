Run 029: make signoff from an empty build folder on release 2.1
================================================================

Run 029 is ``make signoff`` on 978bb33 from an empty build folder, in a
checkout of its own inside the project's folder, so that sign-off's ``lock``
check had the locked files to compare. It ran on a new machine of the same
kind (15 cores, 47 GB), about 2.5 times faster than the one of runs 024 to
028, with nothing else running. An earlier start of the same run, on the
machine before, ended after 50 minutes when that machine stopped; nothing of
it is used here.

The target started at 22:04:16 UTC and ended at 01:15:31 (3 h 11 min), with
exit status 2. Release 1.0's stages took::

    synth 79 s, floorplan 11 s, pdn 60 s, scan 65 s, place 276 s,
    cts 291 s, route 3,505 s, the ECO stage's two rounds on the routed
    database 1,105 s, finish 120 s

Its GDS was written at 23:37 (1 h 33 min in), revision 2's ECO's at 00:01
(24 minutes later) and release 2.1's at 00:35 (34 minutes later); release
2.1's sign-off and its layout checks then took 40 minutes side by side.
The three final databases came out as the files of the runs that made
them::

    6165c6fd8c31bfe9763b53b68c629f93  build/flow/results/6_final.odb        (release 1.0, run 018)
    bcd5c3f2e921b896398a7a098fff72a0  build/rev2/flow/results/6_final.odb   (release 2.0, run 022)
    887c0f4ba6270095f9d2cae52f619ee8  build/rel21/flow/results/6_final.odb  (release 2.1, run 027)

Release 2.1's sign-off (``rel21-signoff-full``, both modes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 132 s
    PASS  frozen       7 of 7 items passed, 152 s
    PASS  lvs          7 of 7 items passed, 242 s
    PASS  equiv        6 of 6 items passed, 1205 s
    PASS  drc          3 of 3 items passed, 1606 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       24 of 24 items passed, 709 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS stixel_rel21: 31 passed; not applicable: antenna, rebuilt, levels

Its figures are run 027's (``record`` passes against them): setup +23.1,
+70.6 and +81.7 ps and hold +16.3, +10.5 and +5.9 ps at SS, TT and FF, 51,581
cells, 7,211 um2, 623,728 um of wire, 72.75 mW, 0.998% IR drop.

The other steps:

=========================  ==========================================================
Step                       Result
=========================  ==========================================================
``rel21-test-model``       failed: ``No module named pytest``; the new machine lacked
                           pytest, which the README lists and ``.ci/run`` installs
``rel21-check-xprop``      XPROP PASS
``rel21-strays``           passes (170 s)
``rel21-prove-mutants``    PROVE PASS
``rc-fit``, ``rc-check``   fail as ``signoff/pending`` gives them: 75.5% of nets, 150
                           of 200 endpoints
``rc-paths``               passes (diagnostic)
``margins``                fails as ``signoff/pending`` gives it: 4 of 8 checks, each
                           stage below its own margin (+17.5, +1.4, +45.2, +20.8 ps
                           against 168, 90, 56, 34 ps), every loss covered
``rel21-stage-signoff``    STAGE PASS, every figure within 0.1 ps of sign-off's
``rel21-views``            VIEWS PASS
``rel21-view-timing``      written; outputs' hold through the views optimistic by up
                           to 164.4, 98.5 and 65.9 ps at SS, TT and FF (``res_tvalid``),
                           as in run 027
``rel21-check-scan``       SCAN PASS
``rel21-check-final``      floorplan checks 10 of 10, SLVT 11.94% of 51,581 cells
``rel21-shift-ir``         SHIFT IR PASS
``rel21-net-changes``      286 added, 53 removed, 136 with other connections, 316
                           rerouted
=========================  ==========================================================

So ``make signoff`` failed on one step beyond the pending ones, and for a
cause outside the project: the machine had no pytest. After
``python3 -m pip install pytest`` (9.2.0), ``make rel21-test-model`` in the
same build folder gave ``109 passed``. That is a second command, not the one
run from an empty folder, so run 030 repeats ``make signoff`` from an empty
folder on 978bb33 with pytest installed.

Release run
-----------

After release 1.0's route, ``signoff run signoff/stixel_rel21.toml --release
--out build/signoff/release_rel21 -j 4`` ran on this build folder's layout
(02:43 to 03:44, beside run 030's ECOs)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2627 s
    PASS  faults       24 of 24 items passed, 1048 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS stixel_rel21: 31 passed; not applicable: antenna, rebuilt, levels
