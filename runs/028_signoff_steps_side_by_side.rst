Run 028: make signoff with its steps side by side, on a built folder
====================================================================

Run 028 is ``make signoff`` on b69e34a, in run 024's build folder, where run
027 had built all three releases. While it ran, the ``ci`` target's order was
changed in the working tree (e890e64), which no step of ``make signoff``
reads. It tries the new order
of the target's steps (ab338a8) in a real run before one from an empty
folder, which needs the better part of a session.

Every stage was up to date, so make rebuilt nothing, and the four lists
started within a minute: release 2.1's source checks, the flow's results on
release 1.0, and, once make had found both ECOs' GDS current, release 2.1's
sign-off beside its layout checks. The target took 4,382 s. Its last lines::

    == rc-fit failed
    == rc-check failed
    == margins failed
    SIGNOFF PASS stixel_rel21: 31 passed; not applicable: antenna, rebuilt, levels
    STAGE PASS: every figure within 5 ps of sign-off
    make: *** [Makefile:931: signoff] Error 1

Only the three steps that ``signoff/pending`` lists failed (``rc_fit`` for
the first two, ``margins``). Sign-off passed 31 checks, ``record`` 17 of 17
against run 027's figures among them, and every other step passed: the
model's tests, the four-state simulation, the stray sweep (492 s beside the
rest), the mutant proofs, the views and their comparison, the scan flush,
the final checks, the shift-mode IR drop and the net changes. Sign-off was
the longest list (about 73 minutes beside the others, against 63 alone in
run 027), and the layout checks ended about 35 minutes before it.

This run rebuilt nothing, so it says nothing of the build from an empty
folder, which has not run on this configuration.
