Release 2.0
===========

Release 2.0 of the stixel engine is commit 1299ac1. It is revision 2 of the
block: every result word carries the number of its frame in bits 23:17, and
``ID`` reads ``0x53545802``. Nothing else changes at the ports and registers
(the interface document gives both revisions). The block was made as a
functional ECO on release 1.0's routed database by run 022, which rebuilt
release 1.0's database from an empty build folder and then ran the ECO on it.

The commit after it only names it in these notes and in the project's
overview, and adds the time of the last CI rehearsal. The frozen RTL,
testbench, cases and flow of release 1.0 are unchanged. The change is held as
patches in ``eco/`` (RTL, bench, model and the formal harness), which ``make
rev2-sources`` applies to a copy under ``build/rev2``, and the ECO is a set of
scripted stages on release 1.0's final database.

Delivered
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where and how it is built
   * - RTL, bench and model of revision 2
     - ``eco/rev2_rtl.patch``, ``eco/rev2_tb.patch``,
       ``eco/rev2_model.patch`` and ``eco/rev2_formal.patch`` over release
       1.0's files, applied by ``make rev2-sources``
   * - Synthesized netlist
     - ``make rev2-synth``, the same ORFS step and settings as release 1.0's
   * - Routed block
     - ``build/rev2/flow/results/6_final.odb`` and ``6_final.gds``, made by
       ``make rev2-gds`` on release 1.0's ``6_final.odb`` (``make gds``)
   * - ECO stages
     - ``flow/rev2_cones.py`` (changed cones), ``flow/rev2_patch.tcl`` (cones
       into the database, placement, scan stitching),
       ``flow/rev2_repair.tcl`` (repair rounds), with the base flow's routing,
       merge and finishing stages
   * - Sign-off configuration
     - ``signoff/stixel_rev2.toml``: the same locked limits, the patched copy
       as its design, a ``[frozen]`` table against release 1.0's final
       database, the ECO's own goals and the faults of the change
   * - Hand-off views
     - ``make rev2-views`` writes ``build/rev2/views/`` as ``make views`` does
       for release 1.0
   * - Integration notes
     - ``doc/integration.rst``, section Revision 2

The repository holds no database, GDS, SPEF or view. Every one of them is
built from the committed files, and ``make signoff`` builds and checks both
releases from an empty build folder.

Signed off
----------

``make signoff`` on 17d1843 (run 022) rebuilt release 1.0's final database
from an empty build folder, byte for byte as run 018's, and gave SIGNOFF PASS
on ``signoff/stixel.toml`` with 30 checks. Its ECO then made revision 2.
``signoff run signoff/stixel_rev2.toml --record`` gave SIGNOFF PASS with 30
checks (function, equivalence against revision 2's synthesized netlist,
crossings, the ``[frozen]`` check against release 1.0's final database,
timing at SS, TT and FF with extracted parasitics and 5% OCV, port budgets
and skew, slew and capacitance, placement, routing, power grid and static IR
drop, DRC, LVS, the goals of the specification and of the ECO, and 18
planted faults), and wrote revision 2's figures into ``runs/signoff.csv``
(commit 5fed0f3)::

    PASS  frozen       7 of 7 items passed, 177 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       18 of 18 items passed, 339 s
    SIGNOFF PASS stixel_rev2: 30 passed; not applicable: antenna, rebuilt, levels, record

``signoff run signoff/stixel_rev2.toml --release`` on the same build, with
revision 2's rows in ``runs/signoff.csv``, gave SIGNOFF PASS with 31 checks,
``record`` included, and named no open item::

    PASS  faults       18 of 18 items passed, 222 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS stixel_rev2: 31 passed; not applicable: antenna, rebuilt, levels

The project's own scripts pass on revision 2's final database: scan flush
through 16 chains, four-state simulation, floorplan and SLVT checks,
shift-mode IR drop (0.329% VDD, 0.341% VSS), the finishing stage's timing
against sign-off's, the views and their check, and the proofs that the
bench's two surviving mutants change no port.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (run 018)
     - Release 2.0 (run 022)
   * - Worst setup at SS / TT / FF
     - +30.7 / +72.9 / +83.5 ps
     - +27.1 / +72.9 / +83.5 ps
   * - Worst hold at SS / TT / FF
     - +15.8 / +10.7 / +4.7 ps
     - +12.4 / +10.5 / +5.5 ps
   * - Port registers from the ``clk`` mean at SS
     - 42.2 ps, 403 registers
     - 42.2 ps, 410 registers
   * - Power, full-rate workload at TT
     - 72.70 mW (estimate, SRAMs at their assumed power)
     - 72.71 mW (estimate, the same)
   * - Static IR drop, func (VDD / VSS)
     - 0.964% / 0.998%
     - 0.964% / 0.998%
   * - Cells, cell area
     - 51,279 cells, 7,173 um2
     - 51,348 cells, 7,183 um2
   * - Wire length
     - 616,416 um
     - 619,573 um

Revision 2's ``[frozen]`` check finds ports, pins, pin order and outline
unchanged, and every other placement and clock tree change among the 36 that
it excepts. Its goals bound the ECO at 113 cells added, 25 removed, 5
resized, 5 moved and 298 nets rerouted; run 022 added 90 cells, removed 21,
resized 1, moved 1 and rerouted 238 nets.

Sign-off does not judge the RC fit, which is our own script's item, and the
block is not signed off as a whole while ``rc_fit`` stands.

For the chip
------------

Revision 2 changes only the result word's bits 23:17 and the ``ID`` value
(the interface document gives both revisions, and the integration notes say
what changed at the ports). The port budgets, clocks and their means, resets,
pins and abstract are those of release 1.0. A chip that reads the result
word must now take bits 23:17 as the frame number, and software can tell the
revisions apart by ``ID``.


Open
----

- ``rc_fit`` stands as in release 1.0: the ECO keeps release 1.0's route,
  and the fit belongs to the flow.
- The SRAMs have a typical timing view only, so every timing figure through
  an SRAM, and the power and IR drop that rest on their assumed power, are
  estimates.
- The new flops' scan wires run up to 140 um, since each new flop joins one
  of the shortest chains to keep the chains within one flop of each other.
- The items of release 1.0 that the ECO does not touch stand as its notes
  give them (the monitor's connections, the views' optimism on three outputs,
  the enable-net detours, the hold cells).
- CI now runs revision 2's function checks, synthesis and early check too.
  Its rehearsal on a fresh clone of 1299ac1 took 1,071 s, within the aim of
  20 minutes.
