Closing run from an empty build folder
======================================

``make signoff`` ran on commit 8e7e82c from an empty build folder, with the
flow of commit 3c51f27 on the RTL of 0d9a90c, on pinned threads (8 for every
stage, 14 for detailed routing). It is the closing run of release 1.0. Three
things changed in the flow since run 017:

- The floorplan stage builds the outline frozen at RTL freeze from fixed
  sizes (287.496 x 230.040 um core) instead of deriving it from the current
  synthesis. The specification's limits now carry the die area as a goal
  (68,380 to 68,400 um2). The outline is the one that the derivation gave
  before, so nothing downstream moved.
- The tree, global-route and finishing stages take their figures from
  sessions that load one corner (``flow/stage_timing.tcl``), described below.
- The ECO stage reads its corner through ``flow/corner.tcl`` instead of a copy
  of the same procedure, and the finishing stage draws the routed block for
  the README.

None of these changes the databases. The placed, tree, routed and final
databases have the same MD5 as run 017's (``6_final.odb``
6165c6fd...), so the route repeated exactly from an empty folder.

Run time
--------

``make`` took 1 h 48 min from the empty folder to the GDS: synthesis 123
s, floorplan to scan 202 s, placement 416 s, the tree 362 s, the route stage
3,936 s (detailed routing on 14 threads), both ECO rounds 1,211 s, and the
finishing stage 120 s, each with its one-corner timing sessions after it.

Sign-off (``-j 8``) took 20 minutes, and the views, the project's own
scripts and the RC fit 15 minutes more, for 2 h 24 min in all.

Sign-off
--------

``signoff run signoff/stixel.toml -j 8`` on the final database passed every
check. The planted faults are new in this run, so it has 30 checks where
run 017 had 29. The record check compared the figures with run 011's in
``runs/signoff.csv`` and passed within 2%::

    PASS  faults       13 of 13 items passed, 133 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS stixel: 30 passed; not applicable: frozen, antenna, rebuilt, levels

A second run with ``--record`` (``--out build/signoff/record``) wrote this
run's figures to ``runs/signoff.csv``::

    SIGNOFF PASS stixel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The release run (``--release``, ``--out build/signoff/release``) on the same
build then gave the same verdict, with no item named open::

    SIGNOFF PASS stixel: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ``rc_fit`` row of ``signoff/pending`` is our own scripts' item, which
sign-off does not judge, so neither verdict shows it.

=================================  ==================  ==================
Figure (sign-off)                  Run 017             This run
=================================  ==================  ==================
Setup at SS / TT / FF (ps)         +30.7 / +72.9 /     +30.7 / +72.9 /
                                   +83.5               +83.5
Hold at SS / TT / FF (ps)          +15.8 / +10.7 /     +15.8 / +10.7 /
                                   +4.7                +4.7
Port register skew, clk, SS (ps)   42.2                42.2 (limit 56.1)
Clock slew at TT (ps)              55.8                55.8 (limit 60)
IR drop VDD / VSS                  0.964% / 0.998%     0.964% / 0.998%
Power, workload at TT (mW)         72.70               72.70
Wire length (um)                   616,416             616,416
Cell area (um2), cells placed      7,173, 51,279       7,173, 51,279
Checks passed                      29                  30 (faults added)
=================================  ==================  ==================

The worst setup path at SS is the gating check from ``reg_phase`` to the
register clock gate (review item R4), and the worst hold path at FF runs from
the pointer store's staging register 585 into the write data of the SRAM
``group[1].plane[2]``.

Stage figures from one corner
-----------------------------

The tree, global-route and finishing stages used to report from their own
sessions, which load SS and FF together. There the FF view gives ``reg_clk``
the SS latency up to its gate, and the finishing report gave hold at FF as
-56.4 ps where sign-off found +5.5 ps (run 011). Each of these stages is now
followed by two sessions of ``flow/stage_timing.tcl``, one a corner, which read
the stage's database with the stage's own wires (placement estimates after
the tree, global-route estimates after global route, the final SPEF after the
finishing stage). They write setup, hold and the ``reg_phase`` gating check
(review item R4) in both modes to ``STAGE_timing.rpt``, which the runs table,
``make margins`` and the margin table read. Repair still runs in the stages'
two-corner sessions, whose figures go to ``STAGE_repair_timing.rpt``.

``make stage-signoff`` compares the finishing stage's figures with
sign-off's on the same database::

    check  mode   corner  stage ps  sign-off ps  difference
    setup  func   SS         +30.7        +30.7        +0.0
    setup  func   FF         +83.5        +83.5        +0.0
    setup  shift  SS       +4318.3      +4318.4        -0.1
    setup  shift  FF       +4648.9      +4649.1        -0.2
    hold   func   SS         +16.3        +15.8        +0.5
    hold   func   FF          +5.0         +4.7        +0.3
    hold   shift  SS         +16.3        +15.8        +0.5
    hold   shift  FF          +5.0         +4.7        +0.3
    STAGE PASS: every figure within 5 ps of sign-off

Every figure agrees within 0.5 ps, so no difference needs a cause. Sign-off
rounds the SPEF's couplings in its own way, which accounts for the few tenths.

What the two-corner sessions add shows at the tree and at global route:

================================  ==============  ==============
Hold at FF, func mode (ps)        Two corners     One corner
================================  ==============  ==============
Clock tree (placement estimate)   -59.0           +9.6
Global route                      -62.5           +8.9
================================  ==============  ==============

The two-corner figures lie on the five AXI4-Lite handshake outputs, which
start at ``reg_rst_n`` and are captured by ``reg_clk`` at the chip, whose
latency the two-corner view takes from SS. The tree and global-route stages
leave them unrepaired (RSZ-0064 in both logs). Run 011's trial found that the
two-corner view adds 22 endpoints in all, of 3,475 under 10 ps, to the tree
stage's hold repair at FF, all in the register clock's domain. Sign-off needs
none of them.

Setup at SS differs little at the tree (+44.4 ps with two corners, +45.2 ps
with one) and by 3.4 ps at global route (+17.4 and +20.8 ps). There the stage
times the route it holds after its incremental reroute, and the one-corner
session the guides saved in the database. The difference was not traced
further.

Causes from the slack comparison
--------------------------------

Run 011's ``make rc-paths`` traced the estimate's slack misses to three
causes. ``make net-detours`` (``scripts/net_detours.tcl``) now measures the
first two on a routed database.

*Clock-gate enable nets across an SRAM.* On this run's final database 83 of
the 147 enable nets are routed over 1.3 times their Steiner length, all of
them by 10 um or more (74 in run 011). The worst is ``_09415_``, 86.2 um
routed against 40.6 um (2.12 times, 14.0 fF extracted against 8.1 fF
estimated). All 83 have their driver in the column at x = 202 um east of the
pointer-store SRAM ``group[1].plane[2]``. After placement each synthesis clock
gate stands beside its AND3 driver, but each gate clocks ten registers, two in
each of the five pointer-store channels, and the tree builder moves it to the
middle of them, which is the channel west of that SRAM. The driver stays east,
so the net must cross the SRAM, where M1 to M4 are blocked and M6 is the only
horizontal layer. The guides climb to M5 and run up to 22 um along the channels
before they cross. Track supply does not explain the length: global route has
no overflow, and 181 M6 guides cross x = 182 um between y = 18 and 56 um
against about 400 tracks. Why the router picks those rows was not found.

A trial on run 017's placed database moved each enable driver onto its gate
after the tree when it lay more than 20 um away and drove only that gate, and
legalized it (129 drivers). At global route the long enable nets were gone
(12 over 1.3 times the guide length, all of them under 2.5 um of Steiner
length), setup at SS was +17.9 ps against +17.4 ps, and overflow stayed 0,
but global route added 678 hold cells against 565, and the two-corner hold of
the shift mode at FF fell from +9.7 to +2.5 ps on an SRAM input away from the
moved cells. The trial did not go through detailed routing or sign-off, so
the change is not in this run's flow. It stands in the README's open items.

*Single stages of high-fanout nets.* No net of 16 sinks or more has a stage
(driver arc and wire to one sink) more than 50 ps slower extracted than
estimated, on this run or on run 011 (869 nets each). The largest excess is
+43.6 ps on ``net13582`` (125.2 ps against 81.6 ps). The leading cases are all
scan-enable buffers (BUFx16f driving 33 to 56 SE pins), which the func mode
holds constant. Their extracted wire capacitance is below the estimate, and
their routed length 0.9 to 1.3 times the Steiner length, but they run on M2
and M3 only, through about 100 vias, where M2's fitted resistance is twice
the estimate's horizontal value. The core reset's fan-out to the
configuration copy, 215 ps against 71 ps in run 009, does not recur. Nothing
was changed for these nets.

*Hold cells that global route adds after the tree.* Global route added 565
HB4xp67 cells in this run, as in run 017. The two stages repair hold with the
same margin (10 ps), the same cells and in the same order, and in the tree
stage's own view only seven endpoints are under that margin after its repair.
A replay of global route on a copy of the tree database found 569 endpoints
under 10 ps, 563 of which carry a cell that global route added in run 017.
547 of them were at 10 ps or more with placement estimates and fell below it
with global-route wires. From one estimate to the other the clock pins
arrive later at FF by 19.5 ps (median; 14.0 to 25.3 ps between the 10th and
90th percentile), but unevenly: SRAM clock pins by 21 to 27 ps, leaves behind
repeaters by 13 ps, and three SRAMs by only 6 ps. The skew between launch and
capture grew by a median of 12.6 ps while the data delay moved by 0.2 ps, and
the median endpoint had 14.1 ps at the tree. So the misses come from the
clock tree's wires, which the placement estimate sets shorter than global
route does. Of the rest, 15 are input ports whose input delay follows the
later mean arrival and 7 were under the margin already.

A trial moved the tree stage's hold repair onto a global route of its own
(``global_route`` and ``estimate_parasitics -global_routing`` before
``repair_timing -hold``). Global route then added 322 cells instead of 565,
and setup at global route was +19.6 ps, but the tree stage's own setup figure
fell to -14.4 ps, the stage took six times as long, and 322 cells remained on
pointer-store staging nets that drive two SRAMs' write data, which was not
traced. A hold margin raised to 20 ps in the tree stage would catch 451 of
the 562 and treat 1,415 endpoints. Neither change is in the flow, and the
count stays at 565.

``reg_phase``'s port buffer
---------------------------

The place stage removes ``reg_phase``'s port buffer and the ECO's SS session
adds a BUFx2 with repair kept off it. A trial inserted the buffer in the place
stage instead, beside the pin and kept from repair (the cell and its net
marked do-not-touch), on run 017's synthesis. Placement was +12.1 ps
(func, SS), but the gating check from ``reg_phase`` (review item R4), the
worst path, read -9.8 ps at the tree and -34.8 ps at global route in
one-corner sessions, where this run's flow reads +45.2 and +20.8 ps. Repair
cannot help, since the path is the buffer alone. The buffer costs 27 ps, and
the tree came out 27 ps later at the registers' mean, from which the budget
counts. A second trial added clock buffers ahead of the register clock gate
until the check kept 5% of the period. The check then read +71.9 ps at the
tree, but the tree came out differently, the disparity reader's port
registers missed by 42.6 ps at the tree, and global route stopped at -399 ps.
The cause of the second was not traced. Both trials are left out, so the
buffer still comes from the ECO, and the check holds at every stage of this
run: +45.2 ps at the tree, +20.8 ps at global route and +30.7 ps at sign-off,
all at SS in one-corner sessions.

RC fit and slack
----------------

``make rc-fit`` refitted the per-layer values on this run's route and
``make rc-check`` judged them. Both fail, as in every run before:

=====================================  ==================  ==================
Figure                                 Run 011             This run
=====================================  ==================  ==================
Nets within 15% on net capacitance     75.3%               75.5%
Most that per-layer values reach       75.4%               75.7%
Endpoints within 30 ps                 153 of 200          150 of 200
=====================================  ==================  ==================

``make rc-paths`` followed the 60 endpoints furthest apart, which hold all
50 misses. The correlation table groups them: 18 pass through cells that
global route added after the tree, 10 are clock-gate enables, 2 follow the
launch clock, 5 lie on one sink of a high-fanout net, and 15 on one gate of
the reader's configuration copy (``_51208_``, +30.0 ps). ``make
handoff-tables RUN=018`` wrote ``doc/correlation.rst`` and
``doc/margins.rst`` from this run. The ``rc_fit`` row in ``signoff/pending``
now gives this run's figures and the best of all attempts (75.5% on this
route, 153 of 200 on run 011's).

Own scripts
-----------

All of them ran on the final database: ``check-scan`` (13,280 bits through
16 chains, none wrong) and ``check-xprop`` pass, ``check-final`` passes 10 of
10 with SLVT at 11.87%, shift-mode IR drop is 0.329% and 0.341% at 35.1 mW,
the views pass their checks, and ``make margins`` passes with losses of
+16.1, -43.8, +24.4 and -9.9 ps, now every one from one-corner figures.
``make view-timing`` gives output setup through the views up to 6.7 ps
optimistic at SS and 10.3 ps at FF, and output hold up to 2.0 ps optimistic
at SS, as the integration notes give. ``make prove-mutants`` passed on this
commit (PROVE PASS, 11 minutes on one thread). ``make signoff`` ended with
exit status 2, because ``rc-fit`` and ``rc-check`` failed.

Not run or not done
-------------------

- The enable-driver move and the hold repair on a global route were tried
  only up to global route, on run 017's databases in scratch clones, and the
  port-buffer trials only up to global route as well. None is in this run.
- The two-corner sessions' extra hold endpoints were counted in run 011's
  trial, not again here.
- The replay behind the hold-cell figures ran on 2 threads against the
  stage's 8 and gave 547 cells against 565.
- DRC ran on 144 of 720 windows, and LVS traced metal to the cells' pins only,
  as sign-off draws them.
