# PAVANE-STX stixel engine

PAVANE-STX is the stixel height-segmentation engine of a stereo driver-assist
ECU. For every 4-pixel-wide column of a 1920 x 1024 half-resolution disparity
image it finds the top of the obstacle that stands on the column's foot: each
pixel votes against the foot disparity, the votes are summed into 4 x 4 bins,
and a dynamic program over the 480 bin columns trades a data cost against a
jump penalty, with the back-pointers of a frame held in ten 256x256 SRAMs. It
is one flat ASAP7 block of about 45,000 cells and 14 SRAM macros at 891 MHz,
taken from SystemVerilog through OpenROAD-flow-scripts synthesis and our own
OpenROAD stages.

![Placed block, run 007](runs/layout.png)

The block is **not signed off**. It has been taken from the RTL to a routed
GDS (run 005) and the full sign-off ran on it in both modes (run 006):
SIGNOFF FAIL, with the checks `rtl`, `slack`, `clocks` and `electrical`
failing and every miss listed in `signoff/pending`. The flow of commits
6deeabf and a47f173 answers those misses in the flow (run 007: synthesis
naming for `rtl`, tie and port buffers, clock-tree skew, and a post-route
ECO stage for hold, late port registers and slow clock edges). Run 007's
detailed route finished with 0 markers on its second attempt, after 4 h 49
min. Its ECO stage was stopped (the first router pass of its SS session left
1,105 markers after 65 minutes), and the routed database went through the
finishing stage and the whole sign-off as it was: `rtl` and the port
registers now pass, and hold at FF (-9.5 ps), clock slew at TT, signal slew
on 7 pins and `reg_phase`'s port buffer fail (`signoff/pending`). The table
gives those figures where a row names run 007.

RTL freeze: the RTL of commit 0d9a90c is frozen. From here on an RTL change
needs a reason from a report, a review or a failing test. The outline at
freeze, from 53% starting utilization of the first synthesis, is a die of
291.816 x 234.360 um (`die_area_um2` 68,390) around a core of 287.496 x
230.040 um, as run 005 built it and sign-off measured it in run 006.

## Targets and results

Figures come from run 005 (the flow of commit 2ff33d7 on the RTL of 0d9a90c)
and its sign-off run 006, both in `runs/`, unless the row names run 007.
Run 007's sign-off figures come from its routed database before the ECO
stage, put through the finishing stage and the whole sign-off with a copy of
the configuration (flow of commit f3f13ec, record in `runs/`).

| Target | Limit | Measured | Status |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1,122 ps, setup slack >= 0 | +27.5 ps (sign-off, func, SS, run 007 before its ECO); +21.6 ps in run 006 | met |
| Hold at SS, TT and FF, both modes | >= 0 | run 007 before its ECO: +2.6 ps at SS, +7.5 ps at TT, -9.5 ps at FF (23 endpoints at SRAM address pins, both modes) | missed |
| Port registers near the mean clock arrival | 56.1 ps | 51.3 ps at SS, 0 of 403 over (run 007 before its ECO); 94.1 ps, 243 over in run 006 | met |
| Clock slew at TT | 60 ps | 167.45 ps on 13 of 6,632 pins in the pointer staging (run 007 before its ECO); 88.4 ps on 30 pins in run 006 | missed |
| Slew, capacitance, port buffers | Liberty and SDC limits | run 007 before its ECO: 0.352 ns against 0.32 ns on 7 pins at SS, `reg_phase` unbuffered (one tie cell with 153 loads and 33 unbuffered inputs in run 006) | missed |
| Final netlist against the RTL (`rtl`) | every register matches | passes on run 007's final netlist (7 of 7; 75 of 23,230 points on random cycles); 190 registers differed in run 006, before synthesis kept arrays as registers | met |
| Cells at synthesis | about 47,000 (ceiling 94,000) | run 007: 43,970, 51,679 routed (43,835 and 50,671 in run 005) | met |
| Outline | 1.25:1 at 53% starting utilization | 287.5 x 230.0 um core, 1.2498:1, 53.01% | met, frozen |
| Column period (`bench_column_cycles`) | 160 cycles | 146 | met |
| Frame with trace-back (`bench_frame_cycles`) | 80,000 cycles | 71,177 | met |
| Trace-back step (`bench_traceback_step_cycles`) | 4 cycles | 2 | met |
| SLVT share of cells | at most 25% | 11.80% on run 007's routed database (13.8% in run 005) | met |
| Keep-out, pin sides, macro orientation, chains | specification | `check_floorplan.tcl` passes 10 of 10 on run 007's routed database | met |
| Scan flush through 16 chains | every bit at every `scan_out` | `make check-scan` passes on run 007's routed database | met |
| No unknown control output after reset | four-state simulation | `make check-xprop` passes | met |
| Static IR drop, func | 2.5% per rail | 0.96% VDD, 0.90% VSS at 72.9 mW (sign-off, run 007 before its ECO, SRAMs at their assumed power); 1.13% in run 006 | met |
| Static IR drop, shift | 2.5% per rail | 0.33% VDD, 0.34% VSS (`make shift-ir` on run 007's routed database before its ECO, own script, estimate with the SRAMs' assumed power; the same in run 005 at 35.2 mW) | met |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches (run 007's sign-off; mutants 29 of 30 and 18 of 20) | met |
| Per-layer RC fit to OpenRCX | 15% on 90% of nets, 30 ps on 200 endpoints | run 007: 59.0% of nets, 103 of 200 endpoints, with 339 nets' parasitics lost in the scripts' SPEF reads (STA-1652), so not yet a fair figure; 60.8% and 134 in run 005 | missed |
| Stage setup margins | 15%, 8%, 5%, 3% of the period, each covering the next stage's loss | losses +43.6, -35.2, +20.3, -31.4 ps, all covered (`make margins`) | met on run 005 |
| Routing, DRC, LVS | no marker beyond a stock block's | run 007 before its ECO: 0 router markers, DRC passes on 144 of 720 windows, LVS passes (metal traced to pins) | met |

## Open items

- Every failing sign-off item is in `signoff/pending` with its figure from
  run 007 before its ECO stage. Hold at FF (SRAM address pins) is what the
  ECO's FF session is for, and the 13 slow clock pins are what its SS
  session's driver sizing is for. `reg_phase` lost its port buffer on
  purpose (repair had sized it to BUFx12f, which cost the R4 gating check
  190 ps), and sign-off wants one: a small buffer kept from resizing would
  serve both.
- Detailed routing is the flow's long pole. On run 007's global-route
  database the router took 4 h 49 min with 8 threads here (17,040 markers
  after pass 0, 24 after pass 3, 0 after pass 6), and each ECO session routes
  the whole die again, so `make signoff` from an empty build folder spends
  nearly six hours before it reaches the ECO stage. The markers come from
  pin access among the standard cells (M2 end-of-line keep-out above all),
  spread over the middle band and the SRAM channels. We have not found why
  the same route took 1.4 times as long as in the first attempt.
- The `eco` stage (`flow/eco.tcl`, `flow/extract.tcl`) has not finished on
  a routed database. It runs once for SS and once for FF, each session with
  one corner loaded and the SPEF of a session that only extracts, and each
  session's detailed route works through the whole die: on run 007 the SS
  session's first pass took 65 minutes and left 1,105 markers, where the
  session had changed a handful of cells. Its SS session moves or advances
  late port registers and sizes up clock drivers where an SS edge passes
  80 ps. One router run for both corners, or the same repairs made before
  detailed routing, would cost less.
- The flow's own reports up to global route load both corners in one
  session, and there the register clock's capture path at FF takes SS
  delays, which shows hold misses at the AXI4-Lite outputs that sign-off
  does not see. The tree and route stages' repair still works on them; the
  `eco` stage times one corner a session.
- Shift-mode IR drop comes from our own script (`make shift-ir`): a static
  solve at TT from a 300-cycle random scan load, with no dynamic drop, one
  seed, and the SRAMs at their assumed power. Sign-off does not judge it.
- DRC ran on 144 of the die's 720 windows, as sign-off draws them.
- Three mutants survive (`signoff run --only mutants` on commit 2c93bb1:
  29 of 30 and 18 of 20 caught, against 28 and 17 before the interface
  document fixed the restart latency and the testbench checked it). The
  testbench notes say why no port or register shows them, from reading and
  traces, not from a proof.
- The per-layer RC fit misses both targets; the stages do not use the
  fitted values. `scripts/fit_rc.tcl` and `scripts/check_rc_slack.tcl` still
  read a SPEF whose nets named after their buffers come out as instance pins
  (STA-1652), so they need the same renaming as the flow before their
  figures count.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | The RTL, one module per file, with `stx_pkg.sv` first |
| `sim/` | Behavioural models of the two SRAM macros with true writes |
| `tb/` | The self-checking top-level testbench and its README |
| `model/` | The bit-exact Python reference model |
| `tests/` | The case generator, the model's own tests, and `tests/cases/` (generated) |
| `constraints/` | The SDC for the flow and both sign-off modes |
| `tech/` | The technology set-up script |
| `flow/` | The ORFS synthesis settings and our own OpenROAD stages |
| `scripts/` | Checks that sign-off does not make: floorplan, SLVT share, scan flush, four-state simulation, RC fit, stage margins |
| `signoff/` | The sign-off configuration, the specification's limits and pending items |
| `doc/` | Specification, interface and design review |
| `runs/` | The run table, run records and the layout picture |

## Building and testing

The project needs the installed OpenROAD, Yosys, OpenROAD-flow-scripts and
its ASAP7 platform, Verilator, Icarus Verilog, KLayout, Python 3 with numpy
and pytest, and the machine's `signoff` command, which is the project's
sign-off. `build/` may be a link to a folder elsewhere.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's own tests, `signoff run signoff/stixel.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement with
the floorplan, scan and SLVT checks, and `signoff run --early` on the placed
database. It takes about 15 minutes on 8 cores.

`make signoff` builds the level from the checkout to GDS, runs `signoff run
signoff/stixel.toml` in both modes and then the project's own scripts (scan
flush, four-state simulation, floorplan and SLVT checks on the final
database, shift-mode IR drop, RC fit and check, stage margins). Each step
runs, and the target fails if any failed. In run 007, on 8 threads, the
stages up to global route took about 50 minutes from an empty build folder,
the detailed route 4 h 49 min, and each of the two ECO sessions routes the
whole die again.

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`,
`route`, `eco`, `finish` and `gds` (each stage runs again only when the content of
its inputs changes), `make check-scan DB=...`, `check-xprop`, `rc-fit`,
`rc-check` and `margins`, and `make runs/layout.png` for the picture above,
made from the placement stage's image with ImageMagick.
