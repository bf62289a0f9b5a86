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

`signoff run signoff/stixel.toml` gives **SIGNOFF PASS** on run 008 (flow of
commit d4fdd56): run 007's routed database taken through the rebuilt ECO
stage, which routes only the nets that it changed with every other wire
held, and the finishing stage. All 29 checks pass in both modes. The block
is not signed off: the per-layer RC fit, one of the two flow deliverables,
misses both of its targets after three different attempts (run 009) and
stands in `signoff/pending` (`rc_fit`) with its best figures and cause. The
table gives run 008's figures where no other run is named.

RTL freeze: the RTL of commit 0d9a90c is frozen. From here on an RTL change
needs a reason from a report, a review or a failing test. The outline at
freeze, from 53% starting utilization of the first synthesis, is a die of
291.816 x 234.360 um (`die_area_um2` 68,390) around a core of 287.496 x
230.040 um, as run 005 built it and sign-off measured it in run 006.

## Targets and results

Figures come from run 008 (run 007's routed database through the ECO stage
and the finishing stage of commit d4fdd56, on the RTL of 0d9a90c) and its
sign-off, recorded in `runs/`, unless the row names another run.

| Target | Limit | Measured | Status |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1,122 ps, setup slack >= 0 | +4.0 ps (sign-off, func, SS; the R4 gating check from `reg_phase`, which the ECO's port buffer costs about 22 ps); +27.5 ps in run 007 before its ECO | met |
| Hold at SS, TT and FF, both modes | >= 0 | +6.5 ps at SS, +9.4 ps at TT, +4.9 ps at FF | met |
| Port registers near the mean clock arrival | 56.1 ps | 34.8 ps at SS, 0 of 403 over | met |
| Clock slew at TT | 60 ps | 56.79 ps, 0 of 6,632 pins over | met |
| Slew, capacitance, port buffers | Liberty and SDC limits | worst slew 0.289 ns at SS, 0.276 ns at FF against 0.32 ns; every input buffered | met |
| Final netlist against the RTL (`rtl`) | every register matches | passes (7 of 7; 75 of 23,230 points on random cycles) | met |
| Cells at synthesis | about 47,000 (ceiling 94,000) | 43,970 at synthesis, 51,772 routed | met |
| Outline | 1.25:1 at 53% starting utilization | 287.5 x 230.0 um core, 1.2498:1, 53.04% | met, frozen |
| Column period (`bench_column_cycles`) | 160 cycles | 146 | met |
| Frame with trace-back (`bench_frame_cycles`) | 80,000 cycles | 71,177 | met |
| Trace-back step (`bench_traceback_step_cycles`) | 4 cycles | 2 | met |
| SLVT share of cells | at most 25% | 11.78% (`make check-final`) | met |
| Keep-out, pin sides, macro orientation, chains | specification | `check_floorplan.tcl` passes 10 of 10 on the final database | met |
| Scan flush through 16 chains | every bit at every `scan_out` | `make check-scan` passes on the final database | met |
| No unknown control output after reset | four-state simulation | `make check-xprop` passes | met |
| Static IR drop, func | 2.5% per rail | 0.96% VDD, 0.90% VSS at 72.9 mW (sign-off, SRAMs at their assumed power) | met |
| Static IR drop, shift | 2.5% per rail | 0.329% VDD, 0.341% VSS (`make shift-ir`, own script, estimate with the SRAMs' assumed power) | met |
| Coverage | 90% lines and branches | passes (run 007's figures: 100% lines, 99.6% branches; mutants 29 of 30 and 18 of 20) | met |
| Per-layer RC fit to OpenRCX | 15% on 90% of nets, 30 ps on 200 endpoints | 77.1% of nets on net capacitance (62.7% on wire alone; 77.4% is the most any per-layer values reach on this route), 150 of 200 endpoints (run 009, fit at commit cd30229 on run 007's routed database) | missed |
| Stage setup margins | 15%, 8%, 5%, 3% of the period, each covering the next stage's loss | losses +16.5, -2.4, +12.0, -12.5 ps, all covered (`make margins`; last figure is the flow's own two-corner report) | met |
| Routing, DRC, LVS | no marker beyond a stock block's | 0 routing violations, 0 shorts and opens; DRC passes on 144 of 720 windows; LVS passes (metal traced to pins) | met |

## Open items

- The flow at the head of the repository differs from run 008's (d4fdd56):
  placement, the clock tree and global route now estimate with the fitted
  values of `flow/layer_rc.tcl`, and global route keeps more of M2 and M3
  for pin access. Run 010 took it from synthesis through detailed routing:
  setup +24.2 ps at SS and no overflow at global route, 0 router markers
  after 3 h 17 min of detailed routing (4 h 49 min in run 007), and +33.2 ps
  extracted before any ECO. On that route the values reach 72.9% of nets
  and 140 of 200 endpoints (mean difference +3.4 ps). No run of this flow
  has reached the ECO, the GDS or sign-off, so the figures above still come
  from run 008.
- Detailed routing is the flow's long pole. On run 007's global-route
  database the router took 4 h 49 min with 8 threads here (17,040 markers
  after pass 0, 24 after pass 3, 0 after pass 6), so `make signoff` from an
  empty build folder takes about seven hours. The markers come from pin
  access among the standard cells (M2 end-of-line keep-out above all),
  spread over the middle band and the SRAM channels. We have not found why
  the same route took 1.4 times as long as in the first attempt.
- The ECO stage routes its changed nets in a session of their own with
  every other wire copied into special wiring (`flow/eco_route.tcl`), and
  merges the result back (`flow/eco_merge.tcl`). The router does not check
  fixed shapes against each other, so the stage itself releases every net
  with M1 or M2 on an added or resized cell, and the merge looks for shorts
  (same-layer overlap or touch) between the merged wires and every other
  regular net. It does not look for spacing faults; those are left to the
  router, which keeps its routes clear of the held wiring, and to sign-off.
  The OpenDB wire iterator passes over RECT patches, so those are read from
  the DEF. On run 007 a round took 15 to 35 minutes, most of it in the
  router's passes over the whole die.
- A session's new nets (clock and hold buffers) have no parasitics in that
  session, so the ECO runs two rounds. After round 1, hold at FF missed by
  5.9 ps behind the new clock buffers of the pointer staging; round 2
  repaired it on extracted wires.
- `reg_phase`'s port buffer comes from the ECO's SS session, not from the
  place stage, which still removes it on purpose (a buffer sized up by
  repair cost the R4 gating check 190 ps). The ECO's BUFx2, kept from
  repair, costs that check about 22 ps at SS (+5.0 ps in sign-off on run
  008's first attempt).
- The flow's own reports (tree, global route, finishing stage) load both
  corners in one session. There the register clock's capture path at FF
  takes SS delays, and the finishing report reads the R4 gating check at
  +4.4 ps where sign-off, one corner a session, reads more, so the last row
  of `make margins` is the flow's figure, not sign-off's. The `eco` stage
  times one corner a session.
- Shift-mode IR drop comes from our own script (`make shift-ir`): a static
  solve at TT from a 300-cycle random scan load, with no dynamic drop, one
  seed, and the SRAMs at their assumed power. Sign-off does not judge it.
- DRC ran on 144 of the die's 720 windows, as sign-off draws them.
- Three mutants survive (`signoff run --only mutants` on commit 2c93bb1:
  29 of 30 and 18 of 20 caught). The testbench notes say why no port or
  register shows them, from reading and traces, not from a proof.
- The per-layer RC fit misses both targets after three attempts (run 009),
  and the stages do not use the fitted values. The layer values are searched
  for the most nets within 15% and reach 77.1% on net capacitance at global
  route. The same search on the routed lengths themselves reaches 77.4%, so
  no per-layer values meet 90% on this route: capacitance per micrometre
  follows each wire's neighbours (0.090 to 0.207 fF/um on M3 between the 5th
  and 95th percentile). Post-clock-tree slack comes within 30 ps on 150 of
  200 endpoints, and the misses lie on single nets whose routed tree differs
  from the Steiner estimate, such as the core reset's 74-sink fan-out.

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
runs, and the target fails if any failed. In runs 007 and 008, on 8
threads, the stages up to global route took about 50 minutes from an empty
build folder, the detailed route 4 h 49 min, the two ECO rounds about an
hour together, and the finishing stage 5 minutes.

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`,
`route`, `eco`, `finish` and `gds` (each stage runs again only when the content of
its inputs changes), `make check-scan DB=...`, `check-xprop`, `rc-fit`,
`rc-check` and `margins`, and `make runs/layout.png` for the picture above,
made from the placement stage's image with ImageMagick.
