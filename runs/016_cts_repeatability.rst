Repeatability of the clock tree stage
=====================================

Run 013 rebuilt the head flow in another folder and parted from run 011 at
the clock tree stage, in 3 bytes of its database. That record took the
folder for the cause. This run repeated the stage to find out. Two scratch
clones of commit 3e60621 (whose flow files are those of run 011) were made
in folders of the same path length as the project's own and of another
length, each with a copy of run 011's databases up to placement. The clock
tree stage (``flow/cts.tcl``, 8 threads, as ``make cts`` runs it) ran from
run 011's ``5_place.odb`` four times, and global route (``ROUTE_STOP=global``)
twice from its results.

What differs
------------

Written as DEF, the two databases that the stage gives differ in one line::

    run 011   - _66303_ OR3x1_ASAP7_75t_R + PLACED ( 161190 173340 ) N ;
    run 013   - _66303_ OR3x1_ASAP7_75t_R + PLACED ( 161190 173340 ) FN ;

Every instance, net and location is the same, and only the orientation of
this one cell differs. Only ``optimize_mirroring``, at the end of the stage,
gives a cell the FN orientation. Run 013's record called the bytes a link of
the instance table, which was wrong.

=======================================  ==========================
Clock tree stage                         Result
=======================================  ==========================
Run 011, project folder                  N (outcome A)
Run 013, clean clone in another folder   FN (outcome B)
Clone of the same path length, 1st run   FN (B)
Clone of another length                  N (A)
Clone of the same path length, 2nd run   N (A)
Clone of another length, 2nd run (*)     N (A)
=======================================  ==========================

(*) with the database also saved just before ``optimize_mirroring``.

The same folder gave both outcomes, so the stage is not repeatable from run
to run, and the folder does not decide it. Six sessions of
``optimize_mirroring`` alone, one thread each, on the database saved just
before it in the last run, all gave FN and the same orientation for every
cell. The choice therefore depends on state that the stage's session holds
before that command and that the database does not keep. It was not traced
further.

What follows from it
--------------------

Global route from outcome B gave a database equal to run 013's, byte for
byte (4 extra iterations). From outcome A it took 5 extra iterations with
452,516 vias, as run 011 did, and its DEF equals run 011's (the binary
databases differ, since run 011's was written by the whole route stage).
The route after the tree is therefore repeatable, and the one mirrored cell
is what sent runs 011 and 013 down different routes, with setup at
sign-off of +33.5 and +21.0 ps.

Both routes passed sign-off. The README therefore gives run 011's figures
for the flow and names run 013 as an equally valid result of it.

Not done
--------

- The stage was not changed in this run. Commit cf48809 later left out
  ``optimize_mirroring`` after the tree, and run 017 took that flow to
  sign-off. Whether that removes every source of this kind is not known.
- How often each outcome comes was not measured beyond these six runs.
- The scratch clones and scripts are not committed.
