Run 030: make signoff from an empty build folder on release 2.1, again
======================================================================

Run 030 repeats run 029: ``make signoff`` on 978bb33 from an empty build
folder, in a checkout of its own inside the project's folder, on the same
machine, now with pytest installed. From 02:43 to 03:44, while its route had
ended and its ECOs ran, the release run of run 029's layout ran beside it
with 4 threads (run 029 record); nothing else ran.

The target started at 01:21:56 UTC and ended at 04:42:53 (3 h 21 min), with exit
status 2. Release 1.0's stages took::

    synth 111 s, floorplan 12 s, pdn 72 s, scan 72 s, place 372 s,
    cts 328 s, route 3,744 s, the ECO stage's two rounds on the routed database 1,115 s,
    finish 123 s

Its GDS was written at 03:02 (1 h 40 min in), revision 2's ECO's at 03:27
and release 2.1's at 04:03; release 2.1's sign-off and its layout checks
then ran side by side until 04:42:53. The three final databases came out as
the files of the runs that made them::

    6165c6fd8c31bfe9763b53b68c629f93  build/flow/results/6_final.odb        (release 1.0, run 018)
    bcd5c3f2e921b896398a7a098fff72a0  build/rev2/flow/results/6_final.odb   (release 2.0, run 022)
    887c0f4ba6270095f9d2cae52f619ee8  build/rel21/flow/results/6_final.odb  (release 2.1, run 027)

Release 2.1's sign-off (``rel21-signoff-full``, both modes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 184 s
    PASS  frozen       7 of 7 items passed, 147 s
    PASS  lvs          7 of 7 items passed, 291 s
    PASS  equiv        6 of 6 items passed, 1260 s
    PASS  drc          3 of 3 items passed, 1595 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       24 of 24 items passed, 674 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS stixel_rel21: 31 passed; not applicable: antenna, rebuilt, levels

Its figures are run 027's (``record`` passes against them).

The target's last lines::

    == rc-fit failed
    == rc-check failed
    == margins failed
    == rel21-views failed
    make: *** [Makefile:934: signoff] Error 1

The other steps:

=========================  ==========================================================
Step                       Result
=========================  ==========================================================
``rel21-test-model``       109 passed
``rel21-check-xprop``      XPROP PASS
``rel21-strays``           passes (179 s)
``rel21-prove-mutants``    PROVE PASS
``rc-fit``, ``rc-check``   fail as ``signoff/pending`` gives them: 75.5% of nets, 150
                           of 200 endpoints
``rc-paths``               passes (diagnostic)
``margins``                fails as ``signoff/pending`` gives it: 4 of 8 checks
``rel21-stage-signoff``    STAGE PASS, every figure within 0.1 ps of sign-off's
``rel21-views``            **failed**: ``error renaming "build/rel21/flow/liberty/
                           asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib.partial": no such
                           file or directory`` in the shift-mode TT session
``rel21-view-timing``      ran on the views that the other sessions wrote; outputs'
                           hold through the views optimistic by up to 164.4, 98.5
                           and 65.9 ps at SS, TT and FF, as in runs 027 and 029
``rel21-check-scan``       SCAN PASS
``rel21-check-final``      floorplan checks 10 of 10, SLVT 11.94% of 51,581 cells
``rel21-shift-ir``         SHIFT IR PASS
``rel21-net-changes``      286 added, 53 removed, 136 with other connections, 316
                           rerouted
=========================  ==========================================================

So ``make signoff`` failed on one step beyond the pending ones. The views
rule starts its 18 sessions (three parts, two modes, three corners) at once,
and each reads the cells' register Liberty through ``timer_view``
(``flow/common.tcl``), which writes a copy without the clock gates' falling
arc condition under ``build/rel21/flow/liberty`` when none is there. The
release 2.1 ECO had made the SS and FF copies, but no step before the views
reads TT, so the six TT sessions wrote the TT copies at the same time, each
through the same temporary name, and the session whose file had already been
renamed by another failed. In run 029 the same race passed, so the failure
depends on timing. Each session now writes a temporary file named by its
process number (``flow/common.tcl``). That change has not run: a try of
``make -o build/rel21/flow/results/6_final.gds rel21-views`` with it copied
into this checkout did not hold the stages back, since every flow stage's
stamp hashes ``flow/common.tcl``, and it rebuilt release 1.0 from synthesis
until it was stopped in the route stage. So this build folder no longer
holds run 030's release 1.0 stages as the run left them, and ``make
signoff`` from an empty folder has not run with the change.

``scripts/check_timer_view_race.sh`` (``make check-timer-view-race``, part of
``make ci``) starts 18 Tcl sessions at once on ``timer_view`` alone, as the
views do, and compares the copy with one made alone. On 978bb33's
``flow/common.tcl`` it failed (12 of 18 sessions, ``error renaming
...partial``; 12 to 14 of 18 in three earlier tries by hand); on the changed
file it passed, 18 of 18, with the copy equal to the one made alone.
