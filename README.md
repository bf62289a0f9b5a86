# PAVANE-STX stixel engine

PAVANE-STX is the stixel height-segmentation engine of a stereo driver-assist
ECU. For every 4-pixel-wide column of a 1920 x 1024 half-resolution disparity
image it finds the top of the obstacle that stands on the column's foot: each
pixel votes against the foot disparity, the votes are summed into 4 x 4 bins,
and a dynamic program over the 480 bin columns trades a data cost against a
jump penalty, with the back-pointers of a frame held in ten 256x256 SRAMs. It
is one flat ASAP7 block of about 51,000 cells and 14 SRAM macros at 891 MHz,
taken from SystemVerilog through OpenROAD-flow-scripts synthesis and our own
OpenROAD stages.

![Routed block of release 2.1, run 027](runs/layout.png)

There are two releases. Release 1.0 (commit 2e93c98, release notes
"Release 1.0") is revision 1, built by run 018. Release 2.0 (commit 1299ac1,
release notes "Release 2.0") is revision 2, which puts the frame number of
each frame's column 0 foot word into bits 23:17 of every result word and
reads `0x53545802` from `ID`. It is made as a functional ECO on release 1.0's
routed database, with the frozen RTL, bench and flow left as they are and the
change held as patches in `eco/` that the make applies to a copy.

Release 2.1 is not yet released. It repairs two faults of release 2.0 by a
second ECO, on release 2.0's routed database: `res_tvalid` is gated at the
port by the core's reset copy, so that it is low from the second cycle of a
core reset, and of two held starts after a mismatch or reset the first
decision goes by the columns that each link has passed, so that a stray
start costs its own frame and at most the next. Its RTL, bench, model and
proofs are in `eco/rel21_*.patch`. Its ECO extracts with the kit's via
resistances, as sign-off does. Run 027's ECO meets timing at both corners,
`signoff run signoff/stixel_rel21.toml --record` gave **SIGNOFF PASS** on its
layout with 30 checks (33af39b holds its figures), the finishing stage's
figures equal sign-off's, and every one of the project's own scripts on
release 2.1 passes. Runs 029 and 030, `make signoff` from an empty build
folder on 978bb33, rebuilt all three releases byte for byte and gave SIGNOFF
PASS on release 2.1 with 31 checks, but each failed one own step beyond the
pending ones (run 029 the model's tests, for want of pytest; run 030 the
hand-off views, in a race that the flow's Liberty copy is now written to
avoid, a change not yet run), so the release waits for one more such run (see Open items). The specification
and interface describe release 2.1.

Main builds release 1.0 again: its flow stages have their 2e93c98 content
but for release 2.1's via resistances in the finishing stage, which release
1.0 does not set, and the temporary file name of the register Liberty copy
in `flow/common.tcl`, and runs 022, 023, 024, 026, 029 and 030 rebuilt run
018's final database from an empty build folder, byte for byte (`6_final.odb`
MD5 6165c6fd...), and release 2.0's from it (MD5 bcd5c3f2...), all before
that name changed.
Run 027 ran both finishing stages again under the changed stage and got the
same two files. In run 022,
`signoff run signoff/stixel.toml` gave **SIGNOFF PASS** on release 1.0 with 30
checks, and `signoff run signoff/stixel_rev2.toml` gave **SIGNOFF PASS** on
revision 2 with 30 checks (its `[frozen]` check, goals and 18 faults among
them) in its `--record` run (commit 5fed0f3), and 31 in the release run.
Neither release is **signed off as a whole**: two of the flow's own results
miss and stand in `signoff/pending` with their figures and cause, the
per-layer RC fit (`rc_fit`) and the stage setup margins (`margins`).

The RTL of commit 0d9a90c is frozen. The outline fixed at freeze (a die of
291.816 x 234.360 um, 68,390 um2, around a core of 287.496 x 230.040 um) is a
goal in the specification's limits, and the floorplan stage builds it from
those fixed sizes.

## Targets and results

Release 1.0's figures come from run 018 (commit 8e7e82c, RTL of 0d9a90c),
whose final database runs 022, 023 and 024 rebuilt byte for byte. Release
2.0's come from run 022 (release 1.0 rebuilt by `make gds` on ba1a71e, then
`make signoff` on 17d1843, sign-off record 5fed0f3). Each is sign-off's
figure, or the named script's on that run's final database. Release 2.1's
come from run 027 (its ECO on a3e451d in run 024's build folder, sign-off
configuration bd0c614, sign-off record 33af39b); release 2.1 is not yet
released.

| Target | Limit | Release 1.0 (run 018) | Release 2.0 (run 022) | Release 2.1 (run 027) | Status |
| --- | --- | --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1,122 ps, setup slack >= 0 | +30.7 ps on the gating check from `reg_phase` to the register clock gate (review item R4); +72.9 ps at TT, +83.5 ps at FF | +27.1 ps on the same check; +72.9 ps at TT, +83.5 ps at FF | +23.1 ps on `disp_tuser[0]` into `u_reader.beat_user[0]`; +70.6 ps at TT, +81.7 ps at FF | met |
| Hold at SS, TT and FF, both modes | >= 0 | +15.8, +10.7, +4.7 ps | +12.4, +10.5, +5.5 ps | +16.3, +10.5, +5.9 ps | met |
| Port registers near the mean clock arrival | 56.1 ps | 42.2 ps at SS, 0 of 403 over | 42.2 ps at SS, 0 of 410 over (the 7 new result flops are port registers) | 42.1 ps at SS, 0 of 410 over | met |
| Clock slew at TT | 60 ps | 55.8 ps, 0 of 6,632 pins over | 55.8 ps, 0 of 6,646 pins over | 55.8 ps, 0 of 6,662 pins over | met |
| Slew, capacitance, port buffers | Liberty and SDC limits | worst slew 0.298 ns at SS, every input buffered | worst slew 0.298 ns at SS, every input buffered | `electrical` passes, 13 of 13 items | met |
| Final netlist against the RTL (`rtl`) and the synthesized netlist (`equiv`) | every register matches | 6,746 of 6,821 next states proved against the RTL, the other 75 on 64 random runs of 20,000 cycles | the same 6,746 of 6,821 against the RTL; 6,643 of 6,643 next states proved against revision 2's synthesized netlist | `rtl` passes 7 of 7 items against the RTL; `equiv` 6 of 6 against release 2.1's synthesized netlist | met |
| Cells at synthesis | about 47,000 (ceiling 94,000) | 43,970 at synthesis, 51,279 routed | 44,058 at synthesis, 51,348 routed | 43,792 at synthesis, 51,581 routed | met |
| Outline, frozen at RTL freeze | die area 68,380 to 68,400 um2; 1.25:1 at 53% starting utilization | 68,390 um2; 287.5 x 230.0 um core, 1.2498:1, 53.04% (`check_floorplan.tcl`) | the same outline (`frozen` outline, pins, ports and pin order unchanged) | the same outline (`frozen` passes 7 of 7) | met |
| Column period, frame, trace-back step (bench figures) | 160, 80,000, 4 cycles | 146, 71,177, 2 | 146, 71,177, 2 | 146, 71,177, 2 | met |
| SLVT share of cells | at most 25% | 11.87% (`make check-final`) | 11.88% (`make rev2-check-final`) | 11.94% (`make rel21-check-final`) | met |
| Keep-out, pin sides, macro orientation, chains | specification | `check_floorplan.tcl` passes 10 of 10 | passes 10 of 10; chains of 415 to 416 flops | passes 10 of 10; chains of 416 to 417 flops | met |
| Scan flush through 16 chains | every bit at every `scan_out` | `make check-scan` passes | `make rev2-check-scan` passes | `make rel21-check-scan` passes | met |
| No unknown control output after reset | four-state simulation | `make check-xprop` passes | `make rev2-check-xprop` passes | `make rel21-check-xprop` passes | met |
| Static IR drop, func | 2.5% per rail | 0.964% VDD, 0.998% VSS at 72.7 mW | 0.964% VDD, 0.998% VSS at 72.7 mW | 0.964% VDD, 0.998% VSS at 72.75 mW | met |
| Static IR drop, shift | 2.5% per rail | 0.329% VDD, 0.341% VSS at 35.1 mW (`make shift-ir`, own script) | 0.329% VDD, 0.341% VSS (`make rev2-shift-ir`) | 0.329% VDD, 0.341% VSS (`make rel21-shift-ir`) | met |
| Coverage and mutants | 90% lines and branches | 100% lines, 99.6% branches; mutants 29 of 30 and 18 of 20, the three survivors proved to change no port (`make prove-mutants`) | 100% lines, 99.6% branches; mutants 29 of 30 and 19 of 20, the two survivors proved again to change no port (`make rev2-prove-mutants`) | 100% lines, 99.6% branches; mutants 29 of 30 and 19 of 20, release 2.0's two survivors, proved again to change no port (`make rel21-prove-mutants`) | met |
| Faults planted back | each caught by its run | the 13 review faults | 18 of 18: the 13 review faults with the `eco/` patches over them, and 5 faults of the change | 24 of 24: the review faults with the `eco/` patches over them, and the faults of both changes | met |
| Stage figures against sign-off | within 5 ps (stage reports) | within 0.5 ps (`make stage-signoff`) | within 4.0 ps (`make rev2-stage-signoff`) | within 0.1 ps (`make rel21-stage-signoff`; run 025 missed by 6.3 ps while the flow took vias as shorts) | met |
| Frozen layout and the ECO's own bounds | `[frozen]` and goals of `signoff/stixel_rev2.toml` | (not an ECO) | `frozen` passes 7 of 7; goals 10 of 10 (90 cells added, 21 removed, 1 resized, 1 moved, 238 nets rerouted) | `frozen` passes 7 of 7; goals 10 of 10 (286 cells added, 53 removed, 1 resized, 0 moved, 785 nets rerouted) | met |
| Per-layer RC fit to OpenRCX | 15% on 90% of nets, 30 ps on 200 endpoints | 75.5% of nets, 150 of 200 endpoints; best of all attempts 75.5% and 153 of 200 (run 011) | not measured again: the ECO keeps release 1.0's route, and the fit is the flow's | not measured again | missed |
| Stage setup margins | 15%, 8%, 5%, 3% of the period, each held by its stage and covering the next stage's loss | stages end at +17.5, +1.4, +45.2, +20.8 ps against 168, 90, 56, 34 ps; losses +16.1, -43.8, +24.4, -9.9 ps, all covered (`make margins` fails; run 024 gave the same figures) | the same stages | the same stages | missed |
| Routing, DRC, LVS | no marker beyond a stock block's | 0 routing violations; DRC passes on 144 of 720 windows; LVS passes | 0 routing violations; DRC passes; LVS passes | 0 routing violations; DRC passes; LVS passes | met |
| Power at TT, full-rate workload | (estimate) | 72.70 mW, clock 3.54 mW | 72.71 mW, clock 3.54 mW | 72.75 mW | estimate |

## Revision 2 ECO

The ECO's own bounds stand as goals in `signoff/stixel_rev2.toml`, set from
its trial round on run 018's database with a quarter more, at least 4. The
`[frozen]` table keeps ports, pins, pin order, outline, placement and clock
tree, and excepts exactly the 36 changes that the trial's first frozen check
printed.

| Figure (sign-off `frozen`) | Bound | Trial round | Run 022 |
| --- | --- | --- | --- |
| Cells added | at most 113 | 90 | 90 |
| Cells removed | at most 25 | 21 | 21 |
| Cells resized | at most 5 | 1 | 1 |
| Cells moved | at most 5 | 1 | 1 |
| Nets rerouted | at most 298 | 238 | 238 |

Of the nets, 90 are new, 21 went with the removed cells, 55 changed
their connections and 73 kept them but were routed again
(`make rev2-net-changes`). The run 022 record gives the cones, the scan
stitching, the repair rounds and what a metal-only version would have
needed.

## Release 2.1 (run 027)

Run 027 is release 2.1's ECO on a3e451d, in run 024's build folder. Its RTL,
patch and repair rules are run 025's, but its repair rounds and finishing
stage read extractions that give each via the kit's resistance
(`flow/cut_resistance.tcl`), as sign-off's extraction does; releases 1.0 and
2.0 keep the extraction that built them, so make rebuilds them as made. Its
sign-off configuration's `[frozen]` list and goals (bd0c614) come from this
run's first frozen check. Run 025's layout (on 4bfb327, extracted with vias
as shorts) is in its record; run 024's version of release 2.1, which gated
`res_tvalid` with `rst_n` as well, is at 505d226.

| Check | Result |
| --- | --- |
| Function on the patched copy (sign-off's `design`, `bench`, `coverage`, `mutants`) | bench 11 of 11 runs (146 / 71,177 / 2 cycles), coverage and mutants pass; survivors 12 and 94, release 2.0's two |
| New tests against release 2.0's RTL | the release 2.1 bench fails its resets, framing and resync runs there, and passes on release 2.1's (run 025) |
| Faults of the two repairs, planted by hand | `rel21_valid_ungated` and `rel21_event_outlasts_reset` each fail `+test=resets` (run 025); sign-off's `faults` passes 24 of 24 |
| Stray starts of both kinds, every `d` from 0 to 63, numbered one up and at random (`make rel21-strays`) | passes (324 s) |
| Model tests (`make rel21-test-model`) | 109 passed |
| Mutant proofs (`make rel21-prove-mutants`) | PROVE PASS |
| Four-state simulation (`make rel21-check-xprop`) | passes |
| ECO | 21 endpoints, 254 cone gates, 16 new flops; 286 cells added, 53 removed, 1 resized, 0 moved, 785 nets rerouted; no clock buffer sized or added; chains of 416 or 417 flops; no router violation in any route |
| Final timing (finishing stage, extracted, one corner a session) | setup +23.1 ps at SS and +81.7 ps at FF; hold +16.3 ps at SS and +5.9 ps at FF; `res_tvalid` +54.5 ps at SS |
| Cells | 51,581, 7,211 um2, SLVT 11.94% (`make rel21-check-final`, floorplan checks 10 of 10) |
| Scan flush (`make rel21-check-scan`) | passes |
| Shift-mode IR drop (`make rel21-shift-ir`) | 0.329% VDD, 0.341% VSS |
| Hand-off views (`make rel21-views`, `rel21-view-timing`) | written and checked; guard bands in the integration notes, among them 164.5 ps of hold at SS on `res_tvalid` |
| Sign-off (`signoff run signoff/stixel_rel21.toml --record`) | **SIGNOFF PASS**, 30 checks (`frozen` 7 of 7, goals 10 of 10, faults 24 of 24, DRC, LVS, equivalence); setup +23.1 / +70.6 / +81.7 ps and hold +16.3 / +10.5 / +5.9 ps at SS / TT / FF; figures recorded in 33af39b |
| Stage figures against sign-off (`make rel21-stage-signoff`) | passes, every figure within 0.1 ps |

## Open items

Release 2.1 (run 027):

- Release 2.1 is not released: `make signoff` from an empty build folder
  has not passed every own step but the pending ones in one run. Runs 029
  and 030 (978bb33, 3 h 11 min and 3 h 21 min) each rebuilt the three final
  databases byte for byte (release 2.1's MD5 887c0f4b..., run 027's) and
  gave SIGNOFF PASS on release 2.1 with 31 checks, `lock` and `record` among
  them, and the release run (`--release`) on run 029's layout gave SIGNOFF
  PASS with 31 checks. Run 029 failed the model's tests on a machine without
  pytest (109 passed once it was installed); run 030 failed `rel21-views`:
  its 18 sessions start at once, and the six TT sessions wrote the same
  register Liberty copy through one temporary name (run 030 record). The
  copy in `flow/common.tcl` now writes a temporary file per process, and
  `make check-timer-view-race` (in CI) fails on the old file and passes on
  the new one. The flow has not run with the change: it alters every flow stage's stamp, so the next
  `make signoff` rebuilds all three releases and must start from an empty
  folder at the beginning of a session.
- The flow's extraction of releases 1.0 and 2.0 took every via as a short,
  since the technology LEF gives the cut layers no resistance. Their
  finishing stages' figures agreed with sign-off's within 4 ps all the same,
  and they are rebuilt as made. Release 2.1's repair rounds and finishing
  stage set the kit's via resistances first, and its SPEF equals sign-off's
  but for the date line (run 027 record).
- In the first cycle with `rst_n` low, `res_tvalid` follows the trace-back,
  so a word can still leave at the edge that ends that cycle and counts as
  sent. If it is a frame's last, the consumer has the whole frame, but the
  frame is counted only if `reg_phase` is high in the next cycle, since the
  core reset cuts its event to that cycle (a mismatch found in the first
  reset cycle is counted by the same rule). This is the design's choice
  over gating `res_tvalid` with the `rst_n` pin as well, which run 024 could
  not time (-116.0 ps at SS on the path across the block); the interface and
  the design review (G7) give it. Routing `rst_n`'s wire on the upper layers
  was not tried.
- Through the hand-off views, `res_tvalid`'s hold is optimistic by 164.5 ps
  at SS, 98.5 ps at TT and 66.0 ps at FF (run 027), because both views' arcs follow the
  reset copy's path and not the faster one through the trace-back's register.
  The integration notes give these as guard bands; why the view writer takes
  that path for the early view was not traced.
- The 16 new flops go into the shortest chains, so two of them sit about
  177 um from their chain neighbours, and the 16 hang on one clock leaf.
  The repair rounds mend the first with edge buffers and halfway buffers.
  The leaf's slowest clock edge at SS was 67.9 ps in run 027, just under the
  rounds' 68 ps rule, so it was left as it is (55.8 ps at TT in sign-off,
  against 60); on run 025's extraction the rounds sized its buffer and split
  off four vote-lane flops. The chains stay within one flop of each other (416 or
  417 flops).
- The first decision between held starts goes by column counts; later ones
  keep release 2.0's number order, which is a guess with frames not numbered
  one up, and the counts cover links up to 1,024 columns apart. The
  specification states both limits. The model's tests with several
  decisions and random numbering check the rule as written, not a best
  outcome.
- The cone finder compares the netlists by random simulation, which can miss
  a rare condition; an endpoint that reads a register only the new netlist
  has is taken as changed. Sign-off's equivalence check of the final netlist
  against release 2.1's synthesized netlist passed in run 027.
- CI's rehearsal on a fresh clone of f285176 took 1,008 s alone, within the
  20-minute aim on this machine; on the slower machine before, 08b0541 took
  1,279 s, its flow stages 844 s of it.
- The comment on `rst_n` in `constraints/stixel.sdc` names only the ready
  outputs as gated by the pin. The SDC is an input of release 1.0's frozen
  flow, so it was left as it is; it is true of release 2.1.

Revision 2 (run 022):

- `rc_fit` stands as in release 1.0 (below). The ECO keeps release 1.0's
  route, and the fit belongs to the flow, so it was not measured again.
- The new flops go into the shortest chains, so their scan wires run up to
  140 um (`u_traceback.skid_data[20]` into chain 13), and the first repair
  round buffered six scan nets for edges over 300 ps at SS. The chains stay
  within one flop of each other (415 or 416 flops).
- The bench's two surviving mutants are the same as release 1.0's
  (`u_prefix_odd.macro_write_enable` stuck at 1 and `u_traceback.last_sent`
  stuck at 1, neither in the changed logic). `make rev2-prove-mutants` proved
  again on revision 2's RTL that neither changes a port. Release 1.0's third
  survivor (the reader's `frame_begin` inverted) is caught by revision 2's
  bench, since the frame number now reaches the result word.
- The `ID` read after a core reset uses the first register cycle that starts
  after `rst_n` rises; a register cycle that contains the rising edge is not
  tried. The model's new frame-number argument has no test of its own in
  `tests/test_model.py`, which tests revision 1's model; the bench does not
  use the model at run time.
- Runs 023 and 024 rebuilt release 2.0 from an empty folder to run 022's
  final database (MD5 bcd5c3f2...), with the ECO stages as they now stand.
- Run 022's global-route database (`5_3_grt.odb`) differs from run 018's copy,
  while every database before it and the routed database after it are the
  same files. The cause was not traced.

Release 1.0 (run 018):

- The per-layer RC fit misses both targets (`rc_fit` in `signoff/pending`),
  so the block is not signed off as a whole. On run 018's route the values
  searched for the most nets within 15% reach 75.5% on net capacitance at
  global route, and the same search on the routed lengths 75.7%, so no
  per-layer values meet 90% on this route. Capacitance per micrometre
  follows each wire's neighbours: with the length beside another net or
  strap as a second value per layer, 97.5% of run 011's nets came within
  15% (run 014), but that length exists only after detailed routing, and the
  best estimate before it (global route's density) gave 80.3%. Post-tree
  slack comes within 30 ps on 150 of 200 endpoints (153 in run 011). The
  correlation table (`doc/correlation.rst`) gives the figures by layer and
  the misses by cause.
- 83 of the 147 clock-gate enable nets are routed over 1.3 times their
  Steiner length (worst 2.12 times, `make net-detours`), all of them across
  the pointer-store SRAM `group[1].plane[2]`: the tree builder moves each
  synthesis clock gate to the middle of its registers, west of that SRAM,
  and leaves its AND3 driver east of it. Moving each such driver onto its
  gate after the tree removed the long nets at global route in a trial on
  run 017's placement (setup +17.9 ps against +17.4 ps, no overflow), but
  global route then added 113 more hold cells. The trial did not reach
  detailed routing or sign-off, and the change is not in the flow (run 018
  record).
- Global route adds 565 hold cells after the tree's own hold repair. The
  placement estimate puts the clock pins earlier than global route does,
  by 19.5 ps at FF in the median and unevenly from leaf to leaf, so 547
  endpoints that the tree left above its 10 ps margin fall below it. Hold
  repair on a global route inside the tree stage cut the count to 322 in a
  trial, but cost the tree stage's setup figure and six times its run time;
  it is not in the flow (run 018 record).
- `reg_phase`'s port buffer still comes from the ECO's SS session. Inserted
  before placement and kept from repair, it took the gating check from
  `reg_phase` (review item R4) to -9.8 ps at the tree and -34.8 ps at global
  route, where the flow without it reads +45.2 and +20.8 ps, and a chain of
  clock buffers ahead of the gate to win it back disturbed the tree (run 018
  record). The check holds at every stage of run 018 and at sign-off
  (+30.7 ps), where it is the worst path of the block.
- Hold repair takes HB4xp67, the largest delay cell, for every hold cell
  (3,869 of the 51,279 cells of run 018, where `make hold-cells` finds that
  857 of them, each taken out alone, would leave the repair's own 10 ps
  margin at both SS and FF). A trial with HB1xp67 alone doubled the hold
  cells at the tree and overflowed global route's incremental reroute (run
  011).
- The abstract leaves M1 to M5 open over the monitor's keep-out, but the
  block's M6 and M7 wires cross the keep-out and every layer is obstructed
  around it, so the monitor has no way out through the block. The
  specification reserves no tracks for its connections.
- The timing views come in pairs, a nominal view for max delays and an early
  one for min delays. Against the routed block under the same constraints
  (`make view-timing`, run 018), inputs agree within 0.6 ps, output setup
  through the views is up to 6.7 ps optimistic at SS and 10.3 ps at FF on
  `res_tdata[16]`, `res_tvalid` and `res_tlast` (their 10 fF of port wire is
  given without its resistance), and output hold is optimistic by up to 2.0
  ps at SS on `axil_rvalid` and `axil_bvalid`. The views were read into a
  parent of one instance, not into a chip.
- The SRAMs have a typical timing view only, so every path through an SRAM
  and every power and IR-drop figure with their assumed power is an
  estimate.
- Three review findings are caught in a weaker form than their failing case.
  R2's own symptom (column 0 voted with the previous frame's configuration)
  changes no top on the config run's cases, so the bench catches the late
  copy through the columns after it. The all-invalid frame of the registers
  run cannot show R5. R3's two faults are caught first by RTL assertions,
  which a netlist simulation lacks.
- The mutant proofs assume that both engines start in one state at the
  reset, which a start of zeros meets. A random start with a pass or a
  trace-back already running at the reset is not proved.
- The ECO stage routes its changed nets in a session of their own with every
  other wire copied into special wiring (`flow/eco_route.tcl`) and merges the
  result back (`flow/eco_merge.tcl`). The merge looks for shorts between the
  merged wires and every other regular net, not for spacing faults, which are
  left to the router and to sign-off.
- The place stage still runs `optimize_mirroring`. It repeated in every run
  seen, but the state that made the same command vary in the tree stage
  (run 016) was not traced.
- Shift-mode IR drop comes from our own script: a static solve at TT from a
  300-cycle random scan load, with no dynamic drop and one seed. Sign-off
  does not judge it. DRC ran on 144 of the die's 720 windows, as sign-off
  draws them, and LVS traces metal to the cells' pins, since the kit has no
  LVS deck.

The clock tree rebuild (runs 019 to 021, last at commit 2226571):

- Not released. Its closing run, run 021, gave SIGNOFF PASS with tree
  buffers 65% smaller (97.8 um2 against 280.4) and `clk`'s mean 56 ps
  earlier (415.8 ps at SS), but its clock power rose from 3.54 to 5.23 mW
  (target 3.19) and its hold-cell area missed (243.5 um2 against 197.5), so by
  the request's own rule release 1.0 stayed the release and main builds
  release 1.0's tree again. Skew (123.3 ps against 100) and global route's
  hold cells (604 against 60) missed too. The runs' records keep the planned
  tree with their commits.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | The RTL, one module per file, with `stx_pkg.sv` first |
| `sim/` | Behavioural models of the two SRAM macros with true writes |
| `tb/` | The self-checking top-level testbench and its README |
| `model/` | The bit-exact Python reference model |
| `tests/` | The case generator and the model's own tests, `tests/faults/` (review findings planted back as faults, and the faults of revision 2's and release 2.1's changes, written against their patched copies), `tests/formal/` (proofs for the mutants that survive the bench), and `tests/cases/` (generated) |
| `eco/` | Revision 2 (`rev2_*`) and release 2.1 (`rel21_*`) as patches to the RTL, bench, model and formal harnesses, which the make applies to copies under `build/rev2` and `build/rel21` |
| `constraints/` | The SDC for the flow and both sign-off modes |
| `tech/` | The technology set-up script |
| `flow/` | The ORFS synthesis settings and our own OpenROAD stages, with the ECO stages (`rev2_cones.py`, `rev2_patch.tcl`, `rev2_repair.tcl`) that build revision 2 and, with `ECO_PREFIX=rel21`, release 2.1, whose extractions `extract_vias.tcl` and `cut_resistance.tcl` make with the kit's via resistances |
| `scripts/` | Checks that sign-off does not make (floorplan, SLVT share, scan flush, four-state simulation, RC fit, stage margins, stage figures against sign-off, hand-off views, the register Liberty copy made by sessions side by side), the generators of the correlation and margin tables, and eight diagnostics (RC paths, RC neighbours, net detours, hold cells, view timing, clock tree measure, clock power, an ECO's net changes) |
| `signoff/` | The sign-off configurations of release 1.0 (`stixel.toml`), revision 2 (`stixel_rev2.toml`) and release 2.1 (`stixel_rel21.toml`), the specification's limits and pending items |
| `doc/` | Specification, interface, integration notes, design review, correlation and margin tables, and the release notes |
| `runs/` | The run table, run records, `signoff.csv` and the layout picture |

## Building, testing and hand-off

The project needs the installed OpenROAD, Yosys with sby and yices,
OpenROAD-flow-scripts and its ASAP7 platform, Verilator, Icarus Verilog,
KLayout, ImageMagick, Python 3 with numpy, pytest and docutils, and the
machine's `signoff` command, which is the project's sign-off. `build/` may be
a link to a folder elsewhere.

The test command, which CI runs through `.ci/run`, is:

    make -j2 --output-sync=target ci

It runs the model's own tests on release 1.0's model and on release 2.1's,
`signoff run --only lock,design,bench,mutants,coverage` on
`signoff/stixel.toml` and on `signoff/stixel_rel21.toml` (the patched copy),
the flow through global placement with the floorplan, scan and SLVT checks,
`signoff run --early` on the placed database, and release 2.1's synthesis
with `signoff run --early` on its netlist, and `check-timer-view-race`, which
makes the register Liberty copy from 18 sessions at once. With `-j2` the flow's chain and
release 2.1's synthesis run beside the function checks; ORFS's own make runs
one job at a time. A rehearsal of `.ci/run` on a fresh clone of f285176, with an empty HOME and
nothing else running, passed in 1,008 s on the machine of runs 029 and 030
(on the slower machine before it, 1,279 s for 08b0541).

`make signoff` builds all three releases from the checkout and checks
release 2.1. While it builds release 1.0 to GDS, it runs release 2.1's
checks of its sources: the model's tests, the four-state simulation, the
bench's stray-start sweep (`rel21-strays`) and the proofs that the bench's
surviving mutants change no port (`rel21-prove-mutants`). Once release 1.0's
GDS is built, the flow's own results on release 1.0's run, which the ECOs
keep, run beside the rest: RC fit, check and paths (`rc-fit`, `rc-check`,
`rc-paths`) and stage margins (`margins`). Revision 2 is built by its ECO
(`rev2-gds`) and release 2.1 by its ECO on that (`rel21-gds`). Then
`signoff run signoff/stixel_rel21.toml` runs in both modes
(`rel21-signoff-full`) and the finishing stage's timing is compared with
sign-off's (`rel21-stage-signoff`), while beside them the hand-off views are
written and checked (`rel21-views`, `rel21-view-timing`) and the scan flush,
floorplan and SLVT checks, shift-mode IR drop and the ECO's net changes run
on release 2.1's final database. Each step runs, a step that lacks its GDS
is printed as failed, and the target fails if any failed, as it does while
`rc_fit` and `margins` stand. In run 029 the whole target took 3 h 11 min
from an empty folder: release 1.0's GDS 1 h 33 min (58 minutes of it in the
route stage), revision 2's ECO 24 minutes, release 2.1's 34 minutes and its
sign-off beside the layout checks 40 minutes. On the slower machine of runs
024 to 028, release 1.0's GDS took 3 h 42 min (run 024) and release 2.1's
sign-off about an hour (run 027).

Release 1.0's and revision 2's own sign-off and scripts stay in the tree as
callable targets outside `make signoff` and CI: `signoff-full`,
`stage-signoff`, `views`, `view-timing`, `check-scan`, `check-xprop`,
`check-final`, `shift-ir`, `prove-mutants`, and their `rev2-` versions with
`signoff/stixel_rev2.toml`. They last ran in run 022, on commit 17d1843
(revision 2's record 5fed0f3, release 2.0 at 1299ac1), where both
configurations gave SIGNOFF PASS.

After a run, `make handoff-tables RUN=NNN` writes `doc/correlation.rst` and
`doc/margins.rst` from the build folder, and `make runs/layout.png` makes the
layout picture from release 2.1's finishing-stage image with ImageMagick (the
picture above is from run 027).
`make net-detours` measures clock-gate enable nets and high-fanout stages on
the final database. `make clock-measure` gives, for the tree, global-route
and final databases at SS and FF, the insertion and skew of each clock, the
skew on the worst paths, the tree's buffers and gates, and the hold cells by
the stage that added them, and compares the final figures with sign-off's.
`make clock-power` estimates the clock cells' power at TT on a database
before routing, with the gates' activities from a sign-off run's workload
simulation.

`make rel21-views` writes the hand-off views of release 2.1's final database
to `build/rel21/views/`: GDS, abstract (LEF), netlist, SPEF, and a Liberty
timing view, an early view for min delays and the resolved SDC for each mode
at SS, TT and FF, each written by a session that loads one corner only.
`scripts/check_views.py` then checks that every port is in the abstract and
the views, that every delay grows from FF to TT to SS and is no later in the
early view, and that the abstract leaves the keep-out open on the layers that
the block blocks over it. `make rel21-view-timing` reads each functional pair
into a parent of one instance and compares its port slacks with the routed
block's. The integration notes in `doc/integration.rst` describe the views
and what the chip must give the block, and the release notes list what each
release delivers.

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`,
`route`, `eco`, `finish` and `gds` (each stage runs again only when the
content of its inputs changes), `rel21-sources`, `rel21-synth`,
`rel21-patch` and `rel21-gds` (release 2.1's copy, netlist, patched and final
databases, and the same for revision 2 with `rev2-`), `make check-scan
DB=...`, `check-xprop`, `rc-fit`, `rc-check`, `rc-paths`, `rc-neighbours`,
`hold-cells` and `margins`.
