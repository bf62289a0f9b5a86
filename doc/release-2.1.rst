Release 2.1
===========

Release 2.1 of the stixel engine is not yet released. These notes describe
the layout of run 027, made on a3e451d with the sign-off configuration of
bd0c614 and recorded in 33af39b. It repairs two faults of release 2.0, and its ports, registers and
``ID`` value (``0x53545802``) are those of revision 2:

- ``res_tvalid`` is gated at the port by the core's registered copy of
  ``rst_n``, so it is low from the second cycle of a core reset, the first in
  which the core is held in reset, to the first cycle after ``rst_n`` rises.
  In release 2.0 only the trace-back's register cleared it, through the same
  copy, so a word could still leave at the end of the second cycle, and a
  frame whose last word left then reached the consumer whole without being
  counted. A word offered in the first cycle with ``rst_n`` low can still
  leave at its end, and the trace-back takes it as sent; if it is a frame's
  last, the frame is counted only if ``reg_phase`` is high in the next cycle
  (Stixel engine interface, section Requests that meet).
- Of two held starts whose frame numbers differ, the first decision after a
  mismatch or a core reset drops the start that came earlier in its own
  stream, judged by the columns that each link has passed since its first
  start. Later decisions before the next frame keep release 2.0's number
  order. A stray start now costs its own frame only, or its own frame and
  the next when it carries the next frame's number, whatever the frame
  numbers (Stixel engine specification, section Framing and
  resynchronization, which also gives the limits of the rule).

The block is a functional ECO on release 2.0's routed database. The frozen
RTL, testbench, cases and flow of release 1.0 are unchanged, and release
2.0's database is rebuilt byte for byte under the changed repair stage. The
change is held as patches in ``eco/`` (``rel21_rtl``, ``rel21_tb``,
``rel21_model`` and ``rel21_formal``), which ``make rel21-sources`` applies
to a copy under ``build/rel21`` after revision 2's patches. The ECO's
extractions give each via the kit's resistance, as sign-off's do, where
those of releases 1.0 and 2.0 took vias as shorts.

Delivered
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where and how it is built
   * - RTL, bench, model and formal harness of release 2.1
     - ``eco/rev2_*.patch`` and then ``eco/rel21_*.patch`` over release 1.0's
       files, applied by ``make rel21-sources``
   * - Synthesized netlist
     - ``make rel21-synth``, the same ORFS step and settings as release 1.0's
   * - Routed block
     - ``build/rel21/flow/results/6_final.odb`` and ``6_final.gds``, made by
       ``make rel21-gds`` on release 2.0's ``6_final.odb`` (``make rev2-gds``)
   * - ECO stages
     - revision 2's ``flow/rev2_cones.py``, ``flow/rev2_patch.tcl`` and
       ``flow/rev2_repair.tcl`` with ``ECO_PREFIX=rel21`` and three numbered
       repair rounds, ``flow/extract_vias.tcl`` for their extractions, and
       the base flow's routing, merge and finishing stages
   * - Sign-off configuration
     - ``signoff/stixel_rel21.toml``: the same locked limits, the patched copy
       as its design, a ``[frozen]`` table against release 2.0's final
       database, the ECO's own goals and the faults of both changes
   * - Hand-off views
     - ``make rel21-views`` writes ``build/rel21/views/`` as ``make views``
       does for release 1.0
   * - Integration notes
     - ``doc/integration.rst``, section Release 2.1

The repository holds no database, GDS, SPEF or view. ``make signoff`` builds
all three releases from an empty build folder and checks release 2.1.

Sign-off
--------

``signoff run signoff/stixel_rel21.toml --record`` on run 027's layout gave
SIGNOFF PASS with 30 checks (function, equivalence against release 2.1's
synthesized netlist, crossings, the ``[frozen]`` check against release 2.0's
final database, timing at SS, TT and FF with extracted parasitics and 5% OCV,
port budgets and skew, slew and capacitance, placement, routing, power grid
and static IR drop, DRC, LVS, the goals of the specification and of the ECO,
and 24 planted faults), and wrote release 2.1's figures into
``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed, 298 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       24 of 24 items passed, 1002 s
    SIGNOFF PASS stixel_rel21: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (run 022)
     - Release 2.1 (run 027)
   * - Worst setup at SS / TT / FF
     - +27.1 / +72.9 / +83.5 ps
     - +23.1 / +70.6 / +81.7 ps
   * - Worst hold at SS / TT / FF
     - +12.4 / +10.5 / +5.5 ps
     - +16.3 / +10.5 / +5.9 ps
   * - Port registers from the ``clk`` mean at SS
     - 42.2 ps
     - 42.1 ps
   * - Power, full-rate workload at TT
     - 72.71 mW (estimate)
     - 72.75 mW (estimate)
   * - Static IR drop, func, worst rail
     - 0.998%
     - 0.998%
   * - Cells, cell area
     - 51,348 cells, 7,183 um2
     - 51,581 cells, 7,211 um2
   * - Wire length
     - 619,573 um
     - 623,728 um

The ``[frozen]`` check finds ports, pins, pin order and outline unchanged,
and every placement and clock-tree change among the 69 that it excepts. The
goals bound the ECO at 358 cells added, 67 removed, 5 resized, 4 moved and
982 nets rerouted; run 027 added 286 cells, removed 53, resized 1, moved none
and rerouted 785 nets.

The project's own scripts pass on the final database (scan flush, four-state
simulation, floorplan and SLVT checks, shift-mode IR drop of 0.329% VDD and
0.341% VSS, the views and their comparison, the stray-start sweep, the model
tests, the mutant proofs and the comparison of the finishing stage's timing
with sign-off's, every figure within 0.1 ps). Sign-off does not judge the RC
fit or the stage margins, which stand as before.

For the chip
------------

The ports, budgets, clocks, pins and abstract are those of release 2.0.
Two things change at the ports:

- ``res_tvalid`` is low from the second cycle of a core reset. It has no
  arc from ``rst_n``, as in release 2.0. Through the views its hold is
  optimistic by up to 164.5 ps (at SS), which the integration notes give as
  a guard band with the others.
- After a mismatch or a core reset the block drops other words and beats
  than release 2.0 did. A chip or a test that predicts the resynchronization
  must follow the rule in the specification.

Open
----

- Runs 029 and 030, ``make signoff`` from an empty build folder on 978bb33,
  rebuilt the three releases byte for byte, this layout among them, and gave
  SIGNOFF PASS on it with 31 checks, and the release run on run 029's layout
  passed with 31 checks. Each run failed one own step beyond the pending
  ones: the model's tests on a machine without pytest (run 029), and the
  hand-off views in a race between their sessions (run 030), which the
  flow's Liberty copy is now written to avoid. ``make signoff`` from an empty
  folder has not run with that change.
- The README's open items give the rest: the word that can leave at the end
  of the first reset cycle, the views' ``res_tvalid`` arc, the new flops'
  scan wires, and the limits of the resynchronization rule.
