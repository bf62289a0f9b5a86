Head flow to sign-off
=====================

This run took the flow of commit eb1d7ce from an empty build folder through
``make signoff``: synthesis, our own stages, the two ECO rounds, the GDS,
sign-off in both modes and the project's own scripts. It is the flow of run
010 (stage estimates on the fitted values of ``flow/layer_rc.tcl``, global
route keeping more of M2 and M3) with one change: detailed routing, in the
route stage and in the ECO's router sessions, runs on 14 pinned threads
instead of the session's 8, since the router runs alone on the machine.
Every stage before it keeps 8 threads.

The run repeated run 010 exactly up to the routed database. Setup at the
clock tree was +47.3 ps and at global route +24.2 ps, and the router's marker
counts, wire length (615,507 um) and via count (528,357) are the same. The
thread count did not change the route.

Run time
--------

``make signoff`` took 2 h 2 min from the empty folder, 1 h 38 min of it to
the GDS (5,892 s). This machine is faster per core than the one that ran
runs 007 and 010 (CPU time of the first router pass: 2 h 50 min here, 6 h 35
min there), so the gain from the thread count alone is not known.

=====================  ==================  ==================
Step                   Run 010 (8 thr.)    This run (14 thr.)
=====================  ==================  ==================
Router pass 0          51 min, 16,034      12 min 55 s, 16,034
Router pass 1          70 min, 1,752       16 min 29 s, 1,752
Router pass 2          30 min, 947         9 min 31 s, 947
Detailed route         3 h 16 min 37 s     about 52 min
Route stage            13,263 s            3,861 s
ECO, both rounds       not run             1,024 s
Sign-off (``-j 8``)    not run             about 16 min
=====================  ==================  ==================

The ECO's first round added 43 cells and resized 2. At SS these were 8
clock buffers for late port registers and slow edges, the ``reg_phase``
port buffer (BUFx2, as in run 008) and 4 edge buffers; at FF, one edge
buffer and hold cells for the -26.1 ps that extraction showed there. It
routed 151 nets with the rest held. The second round added 2 cells and
routed 13 nets. Neither merge found a short.

Sign-off
--------

``signoff run signoff/stixel.toml -j 8`` on the final database passed every
check but ``record``, which compares the figures with ``runs/signoff.csv``,
still run 008's::

    FAIL  record       15 of 17 items passed, 0 s
            fail cell_area_um2: 7189.2, recorded as 7336.7 (within 147)
            fail setup_slack_ns: 0.0335, recorded as 0.004012 (within 0.0224)
    SIGNOFF FAIL stixel (not signed off): 28 passed; failed: record

The same database was signed off again with ``--record`` (``--out
build/signoff/record``, 16 minutes), which wrote this run's figures to
``runs/signoff.csv`` and leaves its own record check out::

    SIGNOFF PASS stixel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With those figures in place, a plain run (``--out build/signoff/confirm``)
gave::

    SIGNOFF PASS stixel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=================================  ==================  ==================
Figure (sign-off)                  Run 008             This run
=================================  ==================  ==================
Setup at SS / TT / FF (ps)         +4.0 / - / -        +33.5 / +72.4 / +83.2
R4 gating check at SS (ps)         +4.0                +42.1
Hold at SS / TT / FF (ps)          +6.5 / +9.4 / +4.9  +12.6 / +12.7 / +5.5
Port register skew, clk, SS (ps)   34.8                49.0 (limit 56.1)
Clock slew at TT (ps)              56.79               58.32 (limit 60)
Worst signal slew SS / FF (ns)     0.289 / 0.276       0.295 / 0.270
IR drop VDD / VSS                  0.96% / 0.90%       0.98% / 0.99%
Power, workload at TT (mW)         72.93               72.68
Wire length (um)                   627,093             615,246
Cell area (um2), cells placed      7,337, 51,772       7,189, 51,440
=================================  ==================  ==================

The worst setup path at SS now runs from ``disp_tuser[0]`` to
``u_reader.disp_ready_flop``. The R4 check (``reg_phase`` to the register
clock gate) has +42.1 ps at SS, read in a one-corner session on sign-off's
SS view. The global-route report of this run gave it +26.8 ps before the ECO
added the same BUFx2 port buffer as in run 008. Port register skew rose from 34.8 to 49.0
ps and clock slew from 56.79 to 58.32 ps, both still inside their limits.

Own scripts on the final database: ``check-scan`` and ``check-xprop`` pass,
``check-final`` passes 10 of 10 with SLVT at 11.83%, shift-mode IR drop is
0.329% / 0.341%, and ``make margins`` passes (losses +16.1, -45.9, +23.1,
-6.2 ps). ``rc-fit`` and ``rc-check`` fail, as below.

RC fit on this route
--------------------

``make rc-fit`` refitted the values on this route, and ``make rc-check``
judged them (figures in-sample, on the route they were fitted to); a second
``rc-check`` judged the values that the stages used, from run 009:

=====================================  ==================  ==================
Figure                                 Stage values        Refitted here
=====================================  ==================  ==================
Nets within 15% on net capacitance     72.9%               75.3%
Most that per-layer values reach       75.4%               75.4%
Endpoints within 30 ps                 140 of 200          153 of 200
Mean estimated less extracted (ps)     +3.4                +3.1
=====================================  ==================  ==================

The refitted values reach the bound of the capacitance search, so the search
itself has no more to give on this route.

The new ``make rc-paths`` (``scripts/compare_rc_paths.tcl``) follows the
endpoints furthest apart stage by stage: it times each extracted path again
after the clock tree, through the same pins, and lists the stages whose
delays differ most. Run with ``RC_PATH_COUNT=60`` on the refitted values, it
followed the 60 endpoints furthest apart. The 47 that miss by more than 30
ps fall into these groups:

- Four endpoints (the disparity reader's ``port_beats[0]``, ``beat_present``
  and ``disp_ready_flop``, and ``scan_lockup_2``) pass through HB4xp67 hold
  cells that global route's hold repair added after the tree. One of them,
  ``hold17917`` after ``disp_tvalid``'s input buffer, takes 112 ps at SS and
  50 ps at FF, where sign-off's FF view finds 54 ps of hold slack on its path.
  The estimate after the tree cannot see these cells. Every hold cell of the
  block is an HB4xp67, the largest delay cell (4,025 of them).
- Fifteen endpoints are enable pins of synthesis clock gates
  (``_78109_/ENA`` and others). Their enable nets run from a column of AND3
  cells at x = 202 um, in the channel east of the pointer store's SRAM
  ``group[1].plane[2]``, to the gates at x = 158 to 163 um in the channel
  west of it, at the same height: about 45 um as a Steiner tree. The router
  took them across the SRAM on M5 and M6 at 69 to 103 um, so their wire
  capacitance came out at 16 to 18 fF against 9 to 10 fF estimated, and the
  AND3x1 drivers lose 27 to 54 ps.
- Eleven recursion and trace-back registers lose most of their difference
  on the wire to one sink of a high-fanout net, whose total capacitance the
  estimate gets within a few percent (``net9224``, 22 sinks, 23 ps;
  ``net11968`` and ``net11879``, 17 and 37 sinks, 31 to 33 ps), so the
  routed tree reaches that sink by a longer or more resistive path than the
  Steiner tree. A few spread it over several stages of 4 to 14 ps.
- Thirteen of the reader's ``config_copy`` registers are estimated 30 to
  34 ps pessimistic, most of it on one gate (``_51208_``, 27 ps), and three
  ``beat_data`` registers and ``scan_out[6]`` make up the rest.

Timing the same endpoints on a global route of the clock-tree database in
the check session (a scratch trial, not committed) gave 150 of 200, with the
clock arrivals 40 ps apart, so that estimate is no better.

Hold cells
----------

Every hold cell of the final database is an HB4xp67. ``make hold-cells``
(``scripts/hold_cell_use.tcl``, one corner a session on the final SPEF,
both modes) times the worst hold path through each cell and the cell's own
delay on it::

    Hold cells of the final database: 4025
      SS: median hold slack through a cell 133.3 ps, median cell delay 83.7 ps
      FF: median hold slack through a cell 46.4 ps, median cell delay 43.9 ps
      slack without the cell at least 0 ps at both corners: 2188 (54.4%)
      slack without the cell at least 10 ps at both corners: 1151 (28.6%)
      slack without the cell at least 20 ps at both corners: 540 (13.4%)

FF binds for 3,903 of the cells. Each cell is taken out alone, so two cells
in series on one path (as ahead of ``scan_lockup_2``) can each look
unneeded while the pair is not. The repair asks for 10 ps of margin, and a
cell of 44 ps at FF overshoots most of what it fixes.

A trial took this run's placed database through the clock tree and global
route with only HB1xp67 freed for hold repair (the ``hold_cells`` line of
``cts.tcl`` and ``route.tcl`` changed from ``*_R`` to ``HB1xp67*_R``, in a
copy of the flow under ``build/``). The tree stage added 6,473 hold cells
instead of 3,304, for 53,831 cells and 7,153 um2 (50,662 and 7,109 um2
here), with setup unchanged at +47.3 ps. Global route itself had no
overflow, but the incremental reroute after electrical repair overflowed by
one track in the channel west of the SRAM ``group[0].plane[2]`` (x = 163
um), and the stage stopped. The smaller cell is no cure on its own.

A second trial asked how much the flow's two-corner session adds to the
hold that the tree stage repairs. The tree stage was run in a copy that
writes its database after setup repair and stops before hold repair, and
that database was timed at FF with placement estimates twice: with both
corners loaded, as the stage does, and with FF alone, as sign-off does.

=====================================  ===============  ===============
Hold endpoints at FF under 10 ps       Both corners     FF alone
=====================================  ===============  ===============
func mode                              3,475            3,453
shift mode                             3,465            3,445
under 0 ps, func mode                  2,566            2,547
=====================================  ===============  ===============

The endpoints of the FF-alone view all appear in the two-corner view with
the same slack (median difference 0.0 ps). The two-corner view adds 22
endpoints in the register clock's domain: the five AXI4-Lite handshake
outputs at about -57 ps, ``u_regs.frame_count`` and ``frame_done``, and
one reader port register. So the two-corner view accounts for few of the
hold cells, and the count comes from real hold needs at FF with a cell
that gives more delay than most of them need.

Not run or left alone
---------------------

- A CI rehearsal (``.ci/run`` on a fresh clone of commit 61150bc, with an
  empty HOME) passed in 731 s.
- The figures in the hold and R4 paragraphs come from one-corner STA
  sessions on sign-off's own views, run from scratch scripts (not
  committed).
- Hold repair's choice of HB4xp67 and the flow's two-corner hold view were
  not changed. The hold-cell figures come from ``make hold-cells`` on this
  run's final database. The two trials ran from copies of the flow under
  ``build/`` (the changes are given above), and the second trial's timing
  script is not committed.
