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

![Placed block, run 011](runs/layout.png)

`signoff run signoff/stixel.toml` gives **SIGNOFF PASS** on run 011, which
`make signoff` built from an empty build folder with the flow of commit
eb1d7ce: all 29 checks pass in both modes. Run 013 rebuilt the same flow from a clean clone
and also gave SIGNOFF PASS, with the worst setup at SS +21.0 ps instead of
+33.5 ps. The clock tree stage was not repeatable from run to run: in some
runs `optimize_mirroring` flipped one cell, and the route followed from that
(run 016). The head flow (commit cf48809) leaves it out of that stage, and
run 017 gave SIGNOFF PASS on it with 29 checks (setup +30.7 ps, hold
+4.7 ps, 72.7 mW, 51,279 cells). The table below still gives run 011's
figures. The block is not signed off as a whole, because the per-layer RC fit, one
of the two flow deliverables, misses both of its targets. It stands in
`signoff/pending` (`rc_fit`) with its best figures and their causes.

RTL freeze: the RTL of commit 0d9a90c is frozen. From here on an RTL change
needs a reason from a report, a review or a failing test. The outline at
freeze, from 53% starting utilization of the first synthesis, is a die of
291.816 x 234.360 um (`die_area_um2` 68,390) around a core of 287.496 x
230.040 um, as run 005 built it and sign-off measured it in run 006.

## Targets and results

Figures come from run 011 (flow of commit eb1d7ce on the RTL of 0d9a90c)
and its sign-off, recorded in `runs/`, unless the row names another run.

| Target | Limit | Measured | Status |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1,122 ps, setup slack >= 0 | +33.5 ps (sign-off, func, SS, `disp_tuser[0]` to `u_reader.disp_ready_flop`); the R4 gating check from `reg_phase` +42.1 ps | met |
| Hold at SS, TT and FF, both modes | >= 0 | +12.6 ps at SS, +12.7 ps at TT, +5.5 ps at FF | met |
| Port registers near the mean clock arrival | 56.1 ps | 49.0 ps at SS, 0 of 403 over | met |
| Clock slew at TT | 60 ps | 58.32 ps, 0 of 6,632 pins over | met |
| Slew, capacitance, port buffers | Liberty and SDC limits | worst slew 0.295 ns at SS, 0.270 ns at FF against 0.32 ns; every input buffered | met |
| Final netlist against the RTL (`rtl`) | every register matches | passes (7 of 7; 75 of 23,230 points on random cycles) | met |
| Cells at synthesis | about 47,000 (ceiling 94,000) | 43,970 at synthesis, 51,440 routed | met |
| Outline | 1.25:1 at 53% starting utilization | 287.5 x 230.0 um core, 1.2498:1, 53.04% | met, frozen |
| Column period (`bench_column_cycles`) | 160 cycles | 146 | met |
| Frame with trace-back (`bench_frame_cycles`) | 80,000 cycles | 71,177 | met |
| Trace-back step (`bench_traceback_step_cycles`) | 4 cycles | 2 | met |
| SLVT share of cells | at most 25% | 11.83% (`make check-final`) | met |
| Keep-out, pin sides, macro orientation, chains | specification | `check_floorplan.tcl` passes 10 of 10 on the final database | met |
| Scan flush through 16 chains | every bit at every `scan_out` | `make check-scan` passes on the final database | met |
| No unknown control output after reset | four-state simulation | `make check-xprop` passes | met |
| Static IR drop, func | 2.5% per rail | 0.98% VDD, 0.99% VSS at 72.7 mW (sign-off, SRAMs at their assumed power) | met |
| Static IR drop, shift | 2.5% per rail | 0.329% VDD, 0.341% VSS (`make shift-ir`, own script, estimate with the SRAMs' assumed power) | met |
| Coverage | 90% lines and branches | passes (100% lines, 99.6% branches; mutants 29 of 30 and 18 of 20) | met |
| Per-layer RC fit to OpenRCX | 15% on 90% of nets, 30 ps on 200 endpoints | values refitted on this route: 75.3% of nets on net capacitance (75.4% is the most any per-layer values reach on it), 153 of 200 endpoints; values that the stages used: 72.9% and 140 of 200; with global route's density as a second value per layer 80.3% (run 014) | missed |
| Stage setup margins | 15%, 8%, 5%, 3% of the period, each covering the next stage's loss | losses +16.1, -45.9, +23.1, -6.2 ps, all covered (`make margins`; last figure is the flow's own two-corner report) | met |
| Routing, DRC, LVS | no marker beyond a stock block's | 0 routing violations, 0 shorts and opens; DRC passes on 144 of 720 windows; LVS passes (metal traced to pins) | met |

## Open items

- The per-layer RC fit misses both targets (`rc_fit` in `signoff/pending`).
  On run 011's route the values are searched for the most nets within 15%
  and reach 75.3% on net capacitance at global route. The same search on
  the routed lengths themselves reaches 75.4%, so no per-layer values meet
  90% on this route: capacitance per micrometre follows each wire's
  neighbours (0.090 to 0.207 fF/um on M3 between the 5th and 95th
  percentile in run 009). Run 014 (`make rc-neighbours`) measured that
  directly: with the length beside another net or strap as a second value
  per layer, 97.5% of nets come within 15%, but that length exists only
  after detailed routing. Global route's density in its place gives 80.3%,
  and the routed density over four tracks either side 83.5%, so no
  estimate before detailed routing met the target in five attempts.
  Post-clock-tree slack comes within 30 ps on 153 of
  200 endpoints with the refitted values and on 140 with the values the
  stages used. `make rc-paths` traces the misses to hold cells that global
  route adds after the tree, to clock-gate enable nets that the router takes
  across an SRAM at nearly twice their Steiner length, and to single
  sinks of high-fanout nets, which per-layer values do not model.
- `flow/layer_rc.tcl` still holds the values fitted in run 009 on run 007's
  route, which the stages of run 011 used. Values refitted on run 011's own
  route (`make rc-fit`) are not committed, because a new set changes the
  placement and the route, and no run has taken them to sign-off.
- Hold repair takes HB4xp67, the largest delay cell, for every hold cell
  (4,025 of the 51,440 cells of run 011). At FF such a cell gives 43.9 ps
  (median), and the median hold slack through one is 46.4 ps. `make
  hold-cells` finds that 1,151 of them (28.6%), each taken out alone, would
  leave the repair's own 10 ps margin at both SS and FF. On the disparity
  input path, one cell after global route adds 112 ps at SS where
  sign-off's FF view finds 54 ps of hold slack with it in place. Setup still
  has +33.5 ps at sign-off, and the choice was not changed. A trial with
  HB1xp67 alone doubled the hold cells at the tree and overflowed global
  route's incremental reroute, and a second trial found that the
  two-corner view below adds only 22 of the 3,475 hold endpoints under
  10 ps at FF before the tree's hold repair (run 011 record).
- The abstract leaves M1 to M5 open over the monitor's keep-out, but the
  block's M6 and M7 wires cross the keep-out and every layer is obstructed
  around it, so the monitor has no way out through the block. The
  specification reserves no tracks for its connections.
- The timing views (run 015) come in pairs, a nominal view for max delays
  and an early one for min delays, because the kit's early analysis takes
  smaller pin capacitances than its late one. Through the pair, against
  the routed block under the same constraints (`make view-timing`), inputs
  agree within 0.7 ps, output setup is within 0.7 ps but on
  `res_tdata[16]`, `res_tvalid` and `res_tlast` (up to 5.9 ps optimistic at
  SS and 9.8 ps at FF, since the view gives their 10 fF of port wire
  without its resistance), and output hold is optimistic only on
  `axil_rvalid` and `axil_bvalid` (2.0 and 1.6 ps at SS). The views were
  read into a parent of one instance, not into a chip.
- The ECO stage routes its changed nets in a session of their own with
  every other wire copied into special wiring (`flow/eco_route.tcl`), and
  merges the result back (`flow/eco_merge.tcl`). The router does not check
  fixed shapes against each other, so the stage itself releases every net
  with M1 or M2 on an added or resized cell, and the merge looks for shorts
  (same-layer overlap or touch) between the merged wires and every other
  regular net. It does not look for spacing faults; those are left to the
  router, which keeps its routes clear of the held wiring, and to sign-off.
  The OpenDB wire iterator passes over RECT patches, so those are read from
  the DEF.
- A session's new nets (clock and hold buffers) have no parasitics in that
  session, so the ECO runs two rounds. In run 011 the first round repaired
  hold at FF from -26.1 ps on extracted wires, and the second found little
  left to do (2 cells).
- `reg_phase`'s port buffer comes from the ECO's SS session, not from the
  place stage, which still removes it on purpose (a buffer sized up by
  repair cost the R4 gating check 190 ps). The ECO's BUFx2 stands in run
  011's sign-off, where the R4 check has +42.1 ps at SS.
- The flow's own reports (tree, global route, finishing stage) load both
  corners in one session. There the register clock's capture path at FF
  takes SS delays, and the finishing report gives hold at FF as -56.4 ps in
  the func mode and -6.7 ps in the shift mode where sign-off, one corner a
  session, finds +5.5 ps. The last row of `make margins` is the flow's
  figure, not sign-off's. The `eco` stage times one corner a session.
- Shift-mode IR drop comes from our own script (`make shift-ir`): a static
  solve at TT from a 300-cycle random scan load, with no dynamic drop, one
  seed, and the SRAMs at their assumed power. Sign-off does not judge it.
- DRC ran on 144 of the die's 720 windows, as sign-off draws them.
- Three mutants survive (29 of 30 and 18 of 20 caught in run 011's
  sign-off, the same three as on commit 2c93bb1). The testbench notes say
  why no port or register shows them, from reading and traces, not from a
  proof.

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
| `scripts/` | Checks that sign-off does not make (floorplan, SLVT share, scan flush, four-state simulation, RC fit, stage margins, hand-off views) and four diagnostics (RC paths, RC neighbours, hold cells, view timing) |
| `signoff/` | The sign-off configuration, the specification's limits and pending items |
| `doc/` | Specification, interface, integration notes and design review |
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
database. It took 713 s in a rehearsal of `.ci/run` on commit 8d9f4bd
(1,525 s in CI on commit ee37241).

`make signoff` builds the level from the checkout to GDS, runs `signoff run
signoff/stixel.toml` in both modes, writes the hand-off views and then runs
the project's own scripts (scan flush, four-state simulation, floorplan and
SLVT checks on the final database, shift-mode IR drop, RC fit and check,
stage margins). Each step
runs, and the target fails if any failed. In run 011 it took 2 h 2 min
from an empty build folder: 14 minutes of stages to the clock tree, 64 minutes for
the route stage (detailed routing on 14 threads), 17 minutes for the two ECO
rounds, 3 minutes for the finishing stage, and 16 minutes for sign-off.

`make views` writes the hand-off views of the final database to
`build/views/`: GDS, abstract (LEF), netlist, SPEF, and a Liberty timing
view, an early view for min delays and the resolved SDC for each mode at
SS, TT and FF, each written by a session that loads one corner only.
`scripts/check_views.py` then checks that every port is in the abstract
and the views, that every delay grows from FF to TT to SS and is no later
in the early view, and that the abstract leaves the keep-out open on the
layers that the block blocks over it. `make view-timing` reads each
functional pair into a parent of one instance and compares its port slacks
with the routed block's. The integration notes in `doc/integration.rst`
describe the views and what the chip must give the block.

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`,
`route`, `eco`, `finish` and `gds` (each stage runs again only when the
content of its inputs changes), `make check-scan DB=...`, `check-xprop`,
`rc-fit`, `rc-check`, `rc-paths`, `rc-neighbours`, `hold-cells` and `margins`, and `make
runs/layout.png` for the picture above, made from the placement stage's
image with ImageMagick.
