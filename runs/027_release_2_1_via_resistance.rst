Run 027: release 2.1 on extractions with the kit's via resistances
==================================================================

Run 027 is release 2.1's ECO again, on a3e451d, in run 024's build folder.
Its RTL, patch and repair rules are run 025's. What changed is the
extraction that its repair rounds and its finishing stage read: each via now
has the kit's resistance, as in sign-off's extraction.

Why the stage comparison missed
-------------------------------

In run 025 the finishing stage's SS figures lay 6.3 ps (setup) and 5.9 ps
(hold) below sign-off's on the same database, against the 5 ps that ``make
rel21-stage-signoff`` allows. Both worst paths start at ports, and their
port budgets count from different registers: the constraints take the
register whose clock arrival lies nearest the mean
(``u_pointer_store.staging[431]`` in the stage's session,
``u_recursion.lanes[0].lane_unit.leaf[482]`` in sign-off's), and the first
arrives 6.6 ps later.

The run 025 record put this down to a near tie between the two registers.
The cause is the extraction. The technology LEF gives the cut layers no
resistance, so the flow's OpenRCX session took every via as a short. Sign-off
sets each cut layer's resistance before it extracts (17.2 ohm a cut on V1 to
V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 above), which are the values in
the platform's RC file. The vias move the clock arrivals (the mean at SS by
0.6 ps), and that is enough to pick another register. Timed in the stage's
own session on run 025's database, sign-off's SPEF gives sign-off's figures
exactly (+23.6 ps setup, +15.9 ps hold at SS), and the flow's extraction
with the via resistances set first gives a SPEF equal to sign-off's but for
its date line.

The fix
-------

``flow/cut_resistance.tcl`` reads the via resistances from the platform's
RC file and sets them on the database's cut layers; it stops with an error
when a value names no cut layer or V1 to V7 lack one (both seen, on copies
of the file with V2 renamed M2 and with V3 left out). Release 2.1's rounds
extract with ``flow/extract_vias.tcl``, and its finishing stage sets the
resistances before it extracts (f9f30f8, a3e451d). Releases 1.0 and 2.0
keep ``flow/extract.tcl`` as they ran it, since their ECO rounds read it too
and make must rebuild them as made. In this folder make ran only the two
finishing stages again, and their databases came out as before (6165c6fd,
bcd5c3f2). Release 2.1's patch and its route were not run again either,
because their inputs had not changed.

The ECO
-------

=========  ==================================================  ======
Round      Work                                                Time
=========  ==================================================  ======
1          port buffer on ``disp_tuser[0]``, 7 edge buffers,   1,037 s
           1 edge buffer sized, 6 hold cells; 55 nets routed
2          2 halfway buffers, the port buffer sized up         862 s
           (+4.6 to +23.4 ps at SS); 14 nets routed
3          nothing to do, no net touched                       368 s
finishing  fill, extraction, reports                           170 s
=========  ==================================================  ======

Unlike run 025, no round sized or added a clock buffer: the slowest register
clock edge at SS was 67.9 ps before the first round, under the rule's 68 ps,
where run 025's extraction had put six pins of the new flops' leaf over it.
Every route ended with no router violation. The finishing stage's timing,
one corner a session::

    setup func  SS  wns     23.1 ps  tns        0.0 ps
    hold  func  SS  wns     16.3 ps  tns        0.0 ps
    setup func  FF  wns     81.7 ps  tns        0.0 ps
    hold  func  FF  wns      5.9 ps  tns        0.0 ps

The worst setup path at SS is again ``disp_tuser[0]`` into
``u_reader.beat_user[0]`` (+23.1 ps); ``res_tvalid`` has +54.5 ps. The block
has 51,581 cells, 7,211 um2, SLVT 11.94%, and its final database has MD5
``887c0f4ba6270095f9d2cae52f619ee8``.

The first frozen check against release 2.0's database found 6 of the 75
excepted names unchanged (the leaf's clock buffer, run 025's new clock
buffer and the four vote-lane flops moved to it) and measured 286 cells
added, 53 removed, 1 resized, 0 moved and 785 nets rerouted.
``signoff/stixel_rel21.toml`` now excepts the other 69 and bounds the ECO at
358, 67, 5, 4 and 982 (bd0c614); the check then passes 7 of 7.
``make rel21-net-changes``: 286 nets added, 53 removed, 136 with other
connections, 316 with the same connections but routed again.

Sign-off
--------

``signoff run signoff/stixel_rel21.toml --record`` on this layout, with the
configuration of bd0c614, gave SIGNOFF PASS with 30 checks and wrote release
2.1's 15 figures into ``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed, 298 s
    PASS  slack        36 of 36 items passed, 234 s
    PASS  clocks       16 of 16 items passed, 849 s
    PASS  drc          3 of 3 items passed, 2742 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       24 of 24 items passed, 1002 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stixel_rel21: 30 passed; not applicable: antenna, rebuilt, levels, record

Its figures: setup +23.1 / +70.6 / +81.7 ps and hold +16.3 / +10.5 / +5.9 ps
at SS / TT / FF; port registers 42.1 ps from the ``clk`` mean at SS; clock
slew 55.8 ps at TT; 72.75 mW at TT; IR drop 0.964% VDD, 0.998% VSS; 7,211
um2 of cells, 623,728 um of wire; coverage 100% of lines and 99.6% of
branches; mutants 29 of 30 and 19 of 20 (survivors 12 and 94, release 2.0's
two); no DRC or router violation.

``make rel21-stage-signoff`` now passes, with every figure within 0.1 ps::

    setup  func   SS         +23.1        +23.1        -0.0
    hold   func   SS         +16.3        +16.3        +0.0
    hold   func   FF          +5.9         +5.9        -0.0
    STAGE PASS: every figure within 5 ps of sign-off

=====================  =================  =================
Figure                 Run 025            Run 027
=====================  =================  =================
Stage setup at SS      +17.3 ps           +23.1 ps
Sign-off setup at SS   +23.6 ps           +23.1 ps
Stage hold at SS       +10.0 ps           +16.3 ps
Sign-off hold at SS    +15.9 ps           +16.3 ps
Hold at FF             +5.6 / +5.7 ps     +5.9 / +5.9 ps
Cells added, resized   293, 2             286, 1
Nets rerouted          807                785
=====================  =================  =================

The project's own scripts on this layout, run one by one in this folder:
``rel21-check-final`` (floorplan checks 10 of 10, SLVT 11.94% of 51,581
cells), ``rel21-check-scan``, ``rel21-net-changes``, ``rel21-views``,
``rel21-view-timing``, ``rel21-shift-ir`` (0.329% VDD, 0.341% VSS),
``rel21-test-model`` (109 passed), ``rel21-check-xprop``, ``rel21-strays``
(324 s) and ``rel21-prove-mutants`` (PROVE PASS) pass. The views' guard
bands moved by at most 0.5 ps; ``res_tvalid``'s hold through the views is
still optimistic by 164.4 ps at SS, and ``axil_bvalid``'s setup (0.99 ps at
SS) fell under the 1 ps from which the integration notes list a port.

Not run here: ``make signoff`` from an empty build folder on this
configuration. The flow's results on release 1.0 (``rc-fit``, ``rc-check``,
``rc-paths``, ``margins``) are unchanged by this run and fail as
``signoff/pending`` gives them.

A rehearsal of ``.ci/run`` on a fresh clone of ab338a8 with an empty HOME
passed in 2,449 s, at the lowest priority beside this run's ECO and its
first steps.
