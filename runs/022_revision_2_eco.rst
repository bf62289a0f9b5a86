Run 022: release 1.0 rebuilt, and revision 2 as an ECO on it
=============================================================

Run 022 rebuilt release 1.0 from an empty build folder with main's flow
returned to its 2e93c98 content, and then made revision 2 (the frame number
in bits 23:17 of the result word, ``ID`` 0x53545802) as an all-layer
functional ECO on that routed database. It is the closing run of release 2.0.

Release 1.0 rebuilt
-------------------

The flow stages, their make rules and ``runs/signoff.csv`` took their content
at 2e93c98 again in ba1a71e, and ``make gds`` ran from an empty build folder
on that commit with threads pinned as before (8 for every stage, 14 for
detailed routing). Every stage database up to the route matches run 018's
file, and so do the routed and final databases::

    6165c6fd8c31bfe9763b53b68c629f93  build/flow/results/6_final.odb   (run 022)
    6165c6fd8c31bfe9763b53b68c629f93  build/flow/results/6_final.odb   (run 018)

The netlist, DEF and GDS cells match too. The GDS and SPEF files differ in
their write dates. The one stage database that differs is the global-route
database ``5_3_grt.odb``, which the route stage writes halfway through its
session. The routed database that the same session writes next is again
run 018's file. Its cause was not traced.

The route stage was stopped once by the kernel's memory limit, at 90% of
its first detailed-routing pass. A sign-off run of the trial below and a CI
rehearsal were sharing the machine::

    Out of memory: Killed process 17430 (openroad.bin) ... anon-rss:31477284kB
    make: *** [Makefile:137: build/flow/results/5_4_route.odb] Error 137

It ran again alone from the tree stage's database, which its content stamp
had kept. ``signoff run signoff/stixel.toml`` on the rebuilt block gave the
verdict of run 018, ``record`` included against run 018's rows, which
``runs/signoff.csv`` holds again::

    PASS  faults       13 of 13 items passed, 194 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS stixel: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The change
----------

Revision 2 puts the number of the frame, from bits 31:25 of its column 0
foot word, into bits 23:17 of every result word, and reads ``0x53545802``
from ``ID``. ``eco/rev2_rtl.patch`` makes the reader's ``frame_number``
register (which release 1.0 keeps only to check ``disp_tuser``) an output,
takes it through the top to the trace-back, and places it in the pushed word,
which the skid register and the output register both carry. The register is
loaded only when a frame begins, and the next frame can only begin after the
last word has left, so the number holds while a word waits. The bench, model
and formal harness follow in their own patches (``eco/rev2_tb.patch``,
``eco/rev2_model.patch``, ``eco/rev2_formal.patch``).

Revision 2's function checks passed on the patched copy: design and bench
(11 of 11 runs, 146 / 71,177 / 2 cycles), coverage (100% of lines, 99.6% of
branches), mutants (29 of 30 and 19 of 20), and the faults check with 18
faults (the 13 review faults, each with the ``eco/`` patches applied over it,
and the 5 faults of the change). The patched bench fails in all eight runs on
release 1.0's RTL, at the first ``ID`` read or at the first word of a frame
whose number is not 0::

    ERROR cycle 26: register 00 reads 53545801, expected 53545802
    case 12 frame 1 word 0 (column 479): got 0001dff3 ... expected 0003dff3

How the ECO is built
--------------------

No tool computes a functional patch, so the ECO compares the two synthesized
netlists itself. ``flow/rev2_cones.py`` simulates every register and macro
input and every output port of both netlists over the same 4,096 random values
of the register outputs, macro outputs and input ports, with the cells'
Liberty functions, and takes an endpoint whose values differ, or that only
revision 2 has, with its whole fan-in cone from revision 2's netlist. A
structural comparison was tried first and failed: ABC had restructured 3,370
endpoints that the change never reached. The simulation found 23 of 9,996:

- ``u_regs.axil_rdata[0]`` and ``[1]`` (the ``ID`` value in the read mux),
- the new result and skid register bits 23:17 (14 flops),
- the output ports ``res_tdata[17]`` to ``[23]``.

Their cones hold 62 gates. The frame number itself needs no new register,
since the reader's ``frame_number`` flops already hold it. Random values can
miss a difference that needs a rare condition, so sign-off's equivalence
check of the final netlist against revision 2's netlist is what proves the
patch (``equiv`` below).

``flow/rev2_patch.tcl`` then takes release 1.0's final database and

1. removes fill and decap (122,337 cells), which the finishing stage places
   again,
2. creates the 14 flops as scan twins, each on the clock leaf and scan
   enable net of the register of its own clock gate nearest its siblings'
   centre, and the 62 gates at the centre of the pins they connect,
3. moves the endpoints onto the new cones (the output ports through their
   port buffers), and removes the 21 cells that the old cones leave without
   a load: the 14 gates of the old ``ID`` bits and the seven tie cells of
   ``res_tdata[17]`` to ``[23]``,
4. legalizes the new cells with every start cell locked (76 cells, at most
   6.9 um from where they started),
5. stitches each new flop into one of the shortest chains, ahead of the
   nearest clk flop that follows another clk flop, so that the chains go from
   414 or 415 flops to 415 or 416 and no chain changes clock again,
6. takes the wires off every net whose pins changed and every net with M1 or
   M2 over a new cell, and lists them.

``eco_route.tcl`` and ``eco_merge.tcl`` of the base ECO stage then route those
nets with every other wire held and merge them back. Two repair rounds follow,
as the base ECO stage's, with run 021's lessons in ``flow/rev2_repair.tcl``:
setup by the stage's own sizing (``repair_timing`` stopped on signal 11 on a
merged database in run 021), paths read into names before an edit, every net
whose wire, pins or pin places changed routed again, and the SS-critical nets
kept from the FF session's hold cells. A round that touches no net skips the
router, which stops on an empty list (``DRT-0626`` in the trial). The
finishing stage of the base flow then fills, extracts and writes the GDS.

Trial round on run 018's database
---------------------------------

The ECO ran first on run 018's final database (the same file as release 1.0's,
MD5 6165c6fd...). Its first patch placed the new flops at the origin, because
a loop meant for unplaced gates moved them there, and the SS session then
added clock buffers at (3.2, 3.6) um and scan buffers for edges of up to
1,008 ps. With the flops placed beside their siblings, the scan wires came
to at most 140 um and the SS session had six edges to mend. Sign-off on the
trial's GDS passed every check run (26) except ``frozen``, whose first run
printed 22 placement changes (21 removed cells and one clock buffer) and 15
clock-tree changes (the 14 new flops and that buffer, which the SS session
sized up from ``BUFx12`` to ``BUFx16f`` for a new flop's slow clock edge).
``except`` lists exactly those 36 names under one reason. The trial's
figures (90 cells added, 21 removed, 1 resized, 1 moved, 238 nets rerouted)
set the goals with a quarter more, at least 4.

Closing run
-----------

On the rebuilt block the ECO gave the trial's final database again, file for
file (``6_final.odb`` MD5 bcd5c3f2... in both), so the trial round on run
018's database confirms it. The cone comparison found the same 23 endpoints,
and the patch placed, stitched and routed as in the trial::

    new cells: 76 (14 registers, 0 tie cells)
    cells removed: 21
    chain flops before: 414 414 414 415 414 414 415 414 414 415 414 414 415 414 414 415
    chain flops after: 415 415 415 415 415 415 415 415 415 415 416 415 415 416 416 415
    54222 nets held, 181 open, 181 touched by the ECO
    router violations 0

The first repair round's SS session read +30.1 ps of setup and +16.1 ps of
hold on the routed patch, buffered six scan nets whose edges reached 338 to
738 ps on the new flops' long scan wires, and sized up one clock buffer for a
new flop's slow edge. Its FF session read -16.9 ps of hold, on paths through
the new cells, and added eight hold cells. The second round found nothing to
repair (+30.5 ps and +16.4 ps at SS, +5.3 ps of hold at FF) and skipped the
router.

``make signoff`` ran on 17d1843 in the same build folder, where release 1.0's
stages had nothing left to do, since their inputs' content was unchanged. Its
two lists of steps ran side by side. Release 1.0's sign-off passed as above,
and its own scripts passed but for the RC fit (``rc-fit`` 75.5% of nets,
``rc-check`` 150 of 200 endpoints, as run 018). Revision 2's sign-off passed
every check but ``record``, which had no rows for it yet::

    PASS  frozen       7 of 7 items passed, 177 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       18 of 18 items passed, 286 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL stixel_rev2 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

``signoff run signoff/stixel_rev2.toml --record`` on the same build then
wrote revision 2's rows into ``runs/signoff.csv`` (commit 5fed0f3)::

    PASS  faults       18 of 18 items passed, 339 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stixel_rev2: 30 passed; not applicable: antenna, rebuilt, levels, record

``signoff run signoff/stixel_rev2.toml --release`` on the same build, with
revision 2's rows in ``runs/signoff.csv``, gave SIGNOFF PASS with 31 checks,
``record`` included, and named no open item::

    PASS  faults       18 of 18 items passed, 222 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS stixel_rev2: 31 passed; not applicable: antenna, rebuilt, levels

Revision 2's own scripts passed on its final database: scan flush through
the 16 chains (``rev2-check-scan``), four-state simulation of the patched RTL
(``rev2-check-xprop``), the floorplan check (10 of 10, chains of 415 to 416
flops) and the SLVT share (11.88%), shift-mode IR drop, the finishing
stage's figures within 4.0 ps of sign-off (``rev2-stage-signoff``), the
views and their check, and the mutant proofs again on revision 2's RTL. The
views' guard bands are in the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure (sign-off, unless named)
     - Run 018 (release 1.0)
     - Run 022 (revision 2)
   * - Setup, func, SS / TT / FF
     - +30.7 / +72.9 / +83.5 ps
     - +27.1 / +72.9 / +83.5 ps
   * - Hold, func, SS / TT / FF
     - +15.8 / +10.7 / +4.7 ps
     - +12.4 / +10.5 / +5.5 ps
   * - Setup, shift, SS / TT / FF
     - +4,318 / +4,530 / +4,649 ps
     - +4,318 / +4,530 / +4,649 ps
   * - Hold, shift, SS / TT / FF
     - +15.8 / +11.5 / +4.7 ps
     - +12.4 / +11.5 / +5.5 ps
   * - R4 gating check (``reg_phase`` to the register clock gate, SS)
     - +30.7 ps
     - +27.1 ps
   * - Port registers from the ``clk`` mean at SS (limit 56.1 ps)
     - 42.2 ps, 0 of 403 over
     - 42.2 ps, 0 of 410 over
   * - Clock slew at TT (limit 60 ps)
     - 55.8 ps, 6,632 pins
     - 55.8 ps, 6,646 pins
   * - Cells added / removed / resized / moved
     - (start)
     - 90 / 21 / 1 / 1
   * - Nets rerouted (``frozen``)
     - (start)
     - 238
   * - Cells, cell area
     - 51,279, 7,173.2 um2
     - 51,348, 7,183.0 um2
   * - Wire length
     - 616,416 um
     - 619,573 um
   * - Power at TT (estimate)
     - 72.70 mW, clock 3.54 mW
     - 72.71 mW, clock 3.54 mW
   * - Static IR drop, func, VDD / VSS
     - 0.964% / 0.998%
     - 0.964% / 0.998%
   * - Static IR drop, shift, VDD / VSS (``make shift-ir``)
     - 0.329% / 0.341%
     - 0.329% / 0.341%

Setup at SS fell by 3.6 ps on the R4 gating check, which release 1.0's
figure also named as the block's worst path, and hold at SS by 3.4 ps on a
scan path into ``u_recursion.pointer_pair[5]`` from ``scan_in[14]``. Both
are release 1.0's paths, and both stay above zero. Which of the ECO's new
wires or rerouted nets moved them was not traced. The seven new result flops
are port registers, which is why the count rose to 410.

Nets with changed connections are apart from the nets that the router
disturbed (``make rev2-net-changes``, which compares each net's pins and wire
shapes with release 1.0's)::

    nets added                                   90
    nets removed                                 21
    nets with other connections                  55
    nets with the same connections, rerouted     73

Of the 238 nets that sign-off counts as rerouted, the rest are these nets'
neighbours and the merge of the repair round's nets.


A metal-only version
--------------------

The block has no spare cells, so every layer changed. A metal-only version
of the same change would have needed, laid in before release 1.0 was routed
and tied off, at least 14 spare scan flops on clock leaves of the trace-back's
result and skid clock gates, about 20 spare gates near the trace-back (an
``OA21`` and a ``NAND2`` for each result bit's mux, and inverters for the
frame number's seven bits), and about 15 near the register file's read mux for
the two ``ID`` bits. Flops cannot be held with ``dont_touch`` without stopping
the tree builder, so they would have had to be left on the tree and counted
as sinks, and each chain would have had to hold its share of them to stay
balanced after the change.

What failed or went unchecked
-----------------------------

- The RC fit (``rc-fit`` and ``rc-check``) fails on release 1.0 as in run
  018 and stands as the ``rc_fit`` row. It was not run on revision 2, whose
  route is release 1.0's but for the changed nets.
- No second build of revision 2 from an empty folder ran. Run 022's ECO gave
  the same final database as its trial on run 018's database, and its
  release 1.0 part the same final database as run 018.
- The global-route database of run 022 differs from run 018's copy while the
  routed database that the same session writes is the same file. The cause
  was not traced.
- The cone comparison rests on random simulation, which can miss a
  difference that needs a rare condition. Sign-off's ``equiv`` proved all
  6,643 registers of the final netlist against revision 2's netlist.
- Hold repair in the FF sessions uses ``repair_timing -hold`` with the
  platform's delay cells, as run 021's ECO stage did. It added eight cells
  and did not stop. Setup needed no sizing in this run.
- The scan wires of the new flops run up to 140 um, and six of them needed a
  buffer for their edges at SS.
- A CI rehearsal on 9508992 took 1,488 s, over the 20-minute aim, while
  this run's route stage shared the machine. The rehearsal on 1299ac1, alone
  on the machine, took 1,071 s.
- The model's new frame-number argument has no test in
  ``tests/test_model.py``. The ``ID`` read after a core reset uses the first
  register cycle that starts after ``rst_n`` rises.
