Run 026: make signoff from an empty build folder on release 2.1
================================================================

Run 026 is ``make signoff`` from an empty build folder in a worktree of its
own. Release 1.0's ``make gds`` ran on 505d226 (its flow and make rules have
their 2e93c98 content in every commit since); ``make signoff`` then started on
3ede537 and was moved in its worktree to 870234e before its release 2.0 ECO
began (the two differ only in release 2.1's rows in ``runs/signoff.csv``,
which its sign-off reads).

The three final databases came out as the files of the runs that made them::

    6165c6fd8c31bfe9763b53b68c629f93  build/flow/results/6_final.odb        (release 1.0, run 018)
    bcd5c3f2e921b896398a7a098fff72a0  build/rev2/flow/results/6_final.odb   (release 2.0, run 022)
    d2407ca7442cb467411f1a9239f9a1ae  build/rel21/flow/results/6_final.odb  (release 2.1, run 025)

Release 1.0's ``make gds`` took about 4 h 30 min on this machine (06:46 to
11:15, beside run 025), release 2.0's ECO 46 minutes and release 2.1's 61.
The flow's own results on release 1.0 failed as ``signoff/pending`` lists
them (``rc-fit`` 75.5%, ``rc-check`` 150 of 200).

Release 2.1's sign-off (``make rel21-signoff-full``)::

    PASS  frozen       7 of 7 items passed, 250 s
    PASS  slack        36 of 36 items passed, 179 s
    PASS  drc          3 of 3 items passed, 2466 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       24 of 24 items passed, 1053 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS stixel_rel21: 30 passed; not applicable: lock, antenna, rebuilt, levels

``lock`` had nothing to compare in this worktree, which lies outside the
project's folder; it passed in run 025's sign-off from the main checkout.

``make rel21-stage-signoff`` then failed as in run 025 (the same database
and extraction). The steps after it (views, view timing, scan flush,
four-state simulation, final checks, shift-mode IR drop, net changes, model
tests, stray sweep, mutant proofs) were still running or waiting when the
session ended, and their results are not here; run 025 ran each of them on
the same database and sources. ``make signoff`` as a whole fails while
``rc_fit``, ``margins`` and the stage comparison stand.
