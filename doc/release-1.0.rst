Release 1.0
===========

Release 1.0 of the stixel engine is commit 2e93c98. Its block was built by
run 018, ``make signoff`` from an empty build folder on commit 8e7e82c (RTL
frozen at 0d9a90c, flow of 3c51f27). The commits between it and 2e93c98 leave
the RTL, the constraints, the flow stages and the Makefile's stage rules as
they were. They add the run's record and figures, the hand-off tables, these
notes, the mutant proofs with their Makefile target, and a diagnostic script
with its own.

Delivered
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where and how it is built
   * - RTL
     - ``rtl/``, frozen at commit 0d9a90c
   * - Testbench and reference model
     - ``tb/`` (self-checking top-level testbench, runs named by plusargs),
       ``model/`` and ``tests/`` (case generator and the model's tests),
       ``tests/faults/`` (review findings planted back as faults)
   * - Constraints, flow and technology scripts
     - ``constraints/stixel.sdc``, ``flow/``, ``tech/``, and the ``Makefile``
       that runs them
   * - Routed block
     - ``build/flow/results/6_final.odb`` and ``6_final.gds``, made by ``make
       gds``
   * - Hand-off views
     - ``make views`` writes ``build/views/``: GDS, abstract (LEF), netlist,
       SPEF, and for each mode (``func``, ``shift``) and corner (SS, TT, FF)
       a nominal Liberty view, an early view for min delays and the resolved
       SDC, each from an OpenROAD session that loads one corner
   * - Correlation table
     - ``doc/correlation.rst``, written by ``make handoff-tables`` from ``make
       rc-fit``, ``rc-check`` and ``rc-paths`` on run 018
   * - Margin table
     - ``doc/margins.rst``, written by ``make handoff-tables`` from the stage
       reports of run 018
   * - Integration notes
     - ``doc/integration.rst``, with figures from run 018

The repository holds no database, GDS, SPEF or view. Every one of them is
built from the committed files by the commands above. The first line of each
generated table names the run it was written from. While the repository
built the planned clock tree after this release, its tables were written
from run 021 instead.

Signed off
----------

``signoff run signoff/stixel.toml`` gave SIGNOFF PASS on run 018 in both
modes, with 30 checks passing (function, equivalence, crossings, timing at
SS, TT and FF with extracted parasitics and 5% OCV, port budgets and skew,
slew and capacitance, placement, routing, power grid and static IR drop, DRC,
LVS, the specification's goals including the frozen outline, the 13 planted
review faults, and the record of figures). The project's own scripts pass on
the same database: scan flush through 16 chains, four-state simulation,
floorplan and SLVT checks, shift-mode IR drop, stage margins, and the
finishing stage's timing against sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure, run 018
     - Value
   * - Worst setup at SS / TT / FF
     - +30.7 / +72.9 / +83.5 ps
   * - Worst hold at SS / TT / FF
     - +15.8 / +10.7 / +4.7 ps
   * - Power, full-rate workload at TT
     - 72.7 mW (estimate, SRAMs at their assumed power)
   * - Static IR drop, func (VDD / VSS)
     - 0.964% / 0.998%
   * - Cells, cell area
     - 51,279 cells, 7,173 um2, SLVT 11.87%
   * - Die
     - 291.816 x 234.360 um

The release run, ``signoff run signoff/stixel.toml --release`` on run 018's
build, gave the same verdict and named no open item::

    PASS  faults       13 of 13 items passed, 162 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS stixel: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Sign-off does not judge the RC fit, which is our own script's item
(``make rc-fit`` and ``make rc-check``), so its verdict does not show that
item.

The block is not signed off as a whole while ``rc_fit`` stands.

Open
----

- ``rc_fit``: the per-layer RC fit of the flow's estimates to OpenRCX
  reaches 75.5% of nets within 15% on net capacitance against 90%, and 150
  of 200 endpoints within 30 ps of extracted slack against all 200 (run
  018). The best of all attempts are 75.5% (run 018's route) and 153 of 200
  (run 011). Per-layer values cannot reach the capacitance target on this
  route, since capacitance per micrometre follows each wire's neighbours.
  The correlation table gives the figures by layer and the misses by cause.
- The SRAMs have a typical timing view only, so every timing figure through
  an SRAM, and the power and IR drop that rest on their assumed power, are
  estimates.
- The monitor in the keep-out has no way out through the block, since the
  specification reserves no tracks for its connections.
- Output setup through the timing views is up to 6.7 ps optimistic at SS
  and 10.3 ps at FF on three outputs, and output hold up to 2.0 ps at SS on
  two (integration notes).
- 83 of 147 clock-gate enable nets are routed over 1.3 times their Steiner
  length, global route adds 565 hold cells after the tree, and every hold
  cell is HB4xp67. Fixes were tried up to global route only (run 018 record).

Not run
-------

- DRC ran on 144 of the die's 720 windows, as sign-off draws them, and LVS
  traced metal and vias to the cells' pins, since the kit has no LVS deck.
- The views were read into a parent of one instance, not into a chip, and
  only the ``func`` views were compared with the block.
- The mutant proofs run on the RTL, not on the netlists.
- No flat timing with a chip, no dynamic IR drop, and no silicon.
