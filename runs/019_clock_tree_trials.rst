Clock tree trials
=================

Run 019 is a set of trials of the clock tree stage, each taken from run 018's
placed database through the tree and global-route stages and judged there,
before any detailed routing. They led to the tree of commit 419e2b6, which the
specification's clocking section describes, and to the route stage's setup
gate of commit f3ea5f7. Trials A1 to A3, P1 and P2 ran on 4 threads, B3 to
B7 on 8. The
probes of B1 and B2 stopped after the tree was built and were timed in a
session of their own.

Cause
-----

Run 018's tree had 1,104 buffers and a skew of 166 ps over the registers at
SS after the tree (``make clock-measure`` on run 018). Two thirds of the
buffers sat below clock gates. The tree builder takes every synthesis clock
gate as a macro sink, balances the gates' clock pins among themselves, and
builds a tree of its own below each gate. Each of the 128 pointer-store gates
clocks ten registers, two in each of the five planes up to 180 um apart, so
each got three buffers of its own (384 in all) and most of the 329 repeaters
for long leaf wires, and its enable net crossed the SRAM column.

Trials
------

Setup is the worst slack at SS in the func mode, from the one-corner stage
reports. Skew is the spread of ``clk`` arrivals over the 6,489 registers at
SS, from ``make clock-measure``. Hold cells are counted from the tree and
global-route databases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 12 12 12 12

   * - Trial
     - Change
     - Setup, tree / global route (ps)
     - Skew, tree / global route (ps)
     - Tree buffers (um2)
     - Hold cells at global route
     - Hold cells to global route (um2)
   * - 018
     - Release 1.0
     - +45.2 / +20.8
     - 166.3 / 177.7
     - 1,104 (280.0)
     - 565
     - 3,830 (390.9)
   * - A1
     - Gates of at most 16 registers over 40 um copied for each group within
       20 um, small gated nets driven by their gate, builder's macro tree
     - -44.7 / -70.6
     - 254 (two-corner report)
     - 522
     - 314
     - not counted
   * - A2
     - A1 with gate clusters of 16 within 30 um and ``BUFx12`` roots
     - not timed
     - 326 (two-corner report)
     - 378
     - stopped
     - stopped
   * - A3
     - A1 with ``-balance_levels``
     - as A1
     - as A1
     - as A1
     - stopped
     - stopped
   * - B1
     - Every gate off the tree, hung on the register tree by its latency
       (group buffers for small gates)
     - stopped
     - 390 (two-corner report)
     - 397
     - stopped
     - stopped
   * - B3
     - Tree over every register as if ungated, gates copied to the leaves,
       late copies moved one level up
     - +50.1 / +34.0
     - 139.9 / 159.0
     - 307 (70.2)
     - 429
     - 2,744 (280.1)
   * - B4
     - B3 with hold cells sized to their need, clock wires fitted to global
       route, and leaves of gates alone measured against the ungated mean
     - +45.7 / +34.0
     - 140.4 / 158.5
     - 303 (69.2)
     - 955
     - 3,304 (241.1)
   * - B5
     - B4 with a ``BUFx4`` ahead of each leaf more than 20 ps early
     - +45.7 / +34.1
     - 119.8 / 120.0
     - 578 (97.2)
     - 587
     - 2,617 (184.5)
   * - B6
     - B5 with hold cells sized to 20 ps at the tree
     - +45.7 / not timed
     - as B5
     - as B5
     - 369
     - 2,400 (203.5)
   * - B7
     - B5 with repair and sizing to 20 ps at the tree
     - +45.7 / not timed
     - as B5
     - as B5
     - 179
     - 3,595 (262.6)
   * - P1
     - B5, but gates of more than 16 registers keep a tree of their own in
       the builder's macro tree, moved up while late
     - +12.0 / +11.3
     - not measured / 158.6
     - 685 (129.4)
     - 455
     - 2,912 (213.9)
   * - P2
     - P1 with ``BUFx8`` in place of ``BUFx12`` throughout the tree
     - -20.7 / -17.2
     - not measured
     - not measured
     - 550
     - 3,191 (226.0)

What the trials showed
----------------------

*A1 to A3.* Copying the pointer-store gates by region removed their buffers,
but the builder's macro tree balanced 655 gates among themselves, whatever
lay below each. The registers of two-register gates came 60 ps before the
registers' mean and those of the 265-register gate 90 ps after it (one-corner
probe), and setup missed by 44.7 ps after the tree. Larger gate clusters (A2)
made the spread worse, and ``-balance_levels`` (A3) changed nothing.

*B1.* Hanging each gate, or a ``BUFx8`` for a group of small gates, on the
register tree at the net whose arrival fitted its latency loaded the tree's
upper nets. The registers' mean moved from the 388 ps that the choice assumed
to 477 ps, and some staging registers came at 720 ps. Two probes of a leaf
rule failed the same way: handing a leaf of gates alone to the net above and
removing its buffer put registers at up to 1,439 ps, and feeding such a
leaf's buffer from one level higher left a register at 598 ps.

*B3.* With the builder given every register as if ungated, and each gate
copied to the leaves that hold its registers, the gated registers came one
gate delay (60 to 70 ps at SS) after their leaf. Moving a late copy to the net
above its leaf took most of that back. The tree needed 307 buffers, and
setup met with margin at both stages.

*B4 and B5.* Sizing the hold cells and fitting the clock wires to global route
cut the hold area, but 955 endpoints were left for global route. Most leaves
that the builder made early then got a ``BUFx4`` (B5), which brought the skew
to 120 ps and the hold cells at global route to 587, for 275 more buffers of
0.10 um2.

*B6 and B7.* Sizing to 20 ps left 369 endpoints for global route, and
repairing and sizing to 20 ps left 179, but both took more hold area than
B5, and only B5 stays under half of run 018's hold area. The tree of B5 was
taken.

*Clock power.* The tree with gates at the leaves costs power: the active
clock now reaches a leaf buffer and a gate copy for every group of gated
registers, where release 1.0 clocked 146 gates near the root and left the
buffers below them idle while their enables were low. We estimated the
power of the clock cells in OpenSTA at TT on the global-route databases, with
the enable and gated clock activities of release 1.0's workload on every gate
and its copies (the same estimate on run 018's final database gives
3.58 mW, where sign-off gives 3.54 mW):

=====================  =========  =========  =========  ===========
Clock cells (mW)       ``BUFx``   ``BUFx4``  Gates      All
=====================  =========  =========  =========  ===========
Run 018                3.66       0.00       0.09       3.75
B5                     4.30       0.67       0.78       5.74
P1                     4.22       0.53       0.55       5.30
P2                     3.89       0.55       0.55       4.99
=====================  =========  =========  =========  ===========

Keeping the idle trees of the large gates (P1) saved 0.44 mW but put the
registers' mean at 518 ps at SS, later than release 1.0's 472 ps, and cost
setup. Smaller tree buffers (P2) saved 0.31 mW more and missed setup at both
stages. None came near release 1.0's clock power, so the B5 tree was kept
and the clock power target is left open.

The route stage of B4 to B7 stopped at its setup gate (FLW-0050, -59.8 ps in
B5) on the five AXI4-Lite handshake outputs. In the stage's two-corner session
the register clock's latency mixes the corners. The one-corner session on
B5's global-route database gives them +91 ps, and the worst setup path of the
block +34.1 ps::

    setup func  SS  wns     34.1 ps  tns        0.0 ps
    gate  func  SS  setup     77.0 ps  hold    317.6 ps
    axil_rvalid (output)                 1499.24 1408.25   90.99 (MET)

The gate now leaves paths captured by ``reg_clk`` to the one-corner figures
that follow the stage (commit f3ea5f7).

Not checked
-----------

The trials were not routed in detail, and none was signed off. Clock power
was not estimated in them: OpenSTA gives a gated clock net the clock's own
activity, so a power report on a tree database does not show what the
enables save. The equivalence, structure and crossing checks of sign-off ran
on B5's tree database (with nets renamed apart, as the finishing stage does)
and passed.
