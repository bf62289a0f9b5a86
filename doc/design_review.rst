Design review
=============

The architecture plan was reviewed before design work by reviewers who had no
part in it and worked only from the requirements and the plan. A second set
of cases was later found by reading the plan against the requirements. Every
finding below has been answered in the Stixel engine specification, and the
fifth column names the bench run, assertion or sign-off check that shows the
answer holds. Bench runs are named by their plusargs (see the testbench
README).

Every serious finding is also planted back into the RTL as a fault of
sign-off's ``faults`` check, with its patch under ``tests/faults``. The check
passes only if the named bench run fails with the fault in place. The last
column names the fault and the runs that failed with it in the faults run,
and says which part of a finding is not planted.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 21 16 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Planted fault
   * - R1
     - The pass over column ``u`` took the foot bin, the sum below the foot and
       the penalty table of column ``u + 1``, because the input pipeline had
       already moved on. With ``f(u) = 30`` and ``f(u+1) = 80``, candidates 30
       to 79 of column ``u`` got the largest data cost.
     - serious
     - These values travel with the column in a two-entry set indexed by
       parity, and the pass loads its entry at its start.
     - ``+test=gaps +seed=1``: feet and foot disparities that jump from
       column to column, checked word for word against the model
     - ``r1_pass_takes_next_column``, which every run catches by its result
       words
   * - R2
     - Column 0 was voted with the previous frame's configuration, because its
       tolerances were derived before the configuration copy was taken.
     - serious
     - The copy is taken when the column 0 foot word is accepted, and resets
       to the register defaults.
     - ``+test=config``: registers rewritten between frames, in mid-frame and
       during a trace-back
     - ``r2_config_copy_after_column0``, caught by ``+test=config`` alone.
       The run holds a frame's first beat back until the writes after its
       column 0 foot word have ended, so a late copy takes them in and
       columns 1 to 479 go wrong. Column 0 voted with the previous frame's
       configuration alone would leave every result word of that frame
       unchanged (reference model).
   * - R3
     - After a core reset in mid-frame, or a lost or extra foot word, foot
       words stayed paired with the wrong columns for good.
     - serious
     - The foot word carries its column index and frame number. The reader
       checks both, drops to the next frame start on both streams and counts
       the event.
     - ``+test=framing`` and ``+test=resets``, each followed by a checked
       frame and a read of ``RESYNC_COUNT``
     - ``r3_foot_column_unchecked``, caught by ``+test=framing`` (prefix SRAM
       assertion) and ``+test=resync``, and ``r3_reset_without_resync``,
       caught by ``+test=resets`` (the reader's assertion on mismatch
       spacing), ``+test=registers`` and ``+test=resync``
   * - R4
     - With ``reg_phase`` sampled by a flop ahead of the gate, ``reg_clk`` rose
       one core cycle after the ECU's register edge and broke both AXI4-Lite
       budgets by up to 1.2 ns, unseen by timing and simulation.
     - serious
     - ``reg_phase`` drives the gate's enable directly, high in the core cycle
       that ends at a register edge, and keeps toggling in register reset.
     - Assertion in ``stx_reg_clock``, a bench master on its own register
       clock from the same phase, and the clock-gating check in sign-off's
       timing
     - ``r4_reg_phase_through_flop``, which fails the assertion in every
       run. The timing half is not planted in RTL. It is covered by
       sign-off's clock-gating check from ``reg_phase``.
   * - R5
     - Invalid pixels voted. With ``D = 0`` every invalid pixel voted 8, so an
       all-invalid column put its top at bin 255.
     - serious
     - A pixel with ``d = 0`` votes 0, and so does every pixel of a column with
       ``D = 0``.
     - ``+test=gaps +seed=2``: mostly invalid pixels and columns with
       ``D = 0``
     - ``r5_invalid_pixels_vote``, caught by both ``+test=gaps`` runs,
       ``+test=framing`` and ``+test=config``. The all-invalid frame of
       ``+test=registers`` does not catch it, because that frame has no
       column with ``D = 0`` and the default tolerances never reach the foot
       disparity, so an invalid pixel votes 0 there even with the fault.
   * - R6
     - A reset asserted in a cycle with valid and ready high still let the
       transfer through, and a half-period reset budget left no time to gate
       the ready outputs (1,122 - 561 - 560 - 34 = -33 ps).
     - serious
     - Each ready output is the AND of its flop and the raw reset. ``rst_n``
       has a 400 ps budget beside the ready pins on the west edge, and
       ``reg_rst_n`` 800 ps.
     - ``+test=resets``, and sign-off's timing of the reset-to-ready paths
     - ``r6_core_ready_without_raw_reset`` and
       ``r6_register_ready_without_raw_reset``, both caught by
       ``+test=resets``. The budget half is not planted in RTL. Sign-off's
       timing holds ``rst_n`` to 400 ps and ``reg_rst_n`` to 800 ps on the
       reset-to-ready paths.
   * - R7
     - The first pass of a frame started while the bin accumulator was still
       writing the last prefix words into the same single-port SRAM.
     - minor
     - An input has ended when its last prefix word is written.
     - Assertion in ``stixel`` that no prefix SRAM is read and written in one
       cycle, on every run
     - not planted (minor)
   * - R8
     - With many equal least costs in column 479, the start of the trace-back
       was left to the comparator tree.
     - minor
     - Ties for the least cost go to the lowest bin.
     - ``+test=registers``: all-invalid frame, and ``+test=gaps +seed=2``:
       a frame of exact ties
     - not planted (minor)
   * - R9
     - A foot at bin 0 had no prefix value below it.
     - minor
     - The sum below the foot is the running sum before bin ``f`` is added,
       0 for ``f = 0``.
     - ``+test=gaps +seed=1``: feet at bins 0 and 255
     - not planted (minor)
   * - R10
     - The pointer rows fit the outline only if the cells reach about 5,400
       um2. At 0.108 um2 a cell the core is about 285 um wide, and the east
       SRAM column would end outside it.
     - minor
     - The west strip takes the width that the SRAM columns leave, at least
       40 um, checked when the outline is fixed.
     - The floorplan check on the placed design
     - not planted (minor)
   * - C1
     - A core reset after frame ``N``'s column 0 foot word but before its
       first beat made the reader drop words 1 to 479 of frame ``N`` and pair
       frame ``N``'s pixels with frame ``N + 1``'s feet, with no error counted.
     - serious
     - The foot word carries a frame number in bits 31 to 25 and the first
       beat carries it in ``disp_tuser[7:1]``. While resynchronizing, the older
       side is dropped until the numbers agree.
     - ``+test=resets``: reset between a column 0 foot word and its first beat
     - ``c1_frame_numbers_ignored``, caught by ``+test=resets``,
       ``+test=framing`` and ``+test=resync``. In the resets run the sources
       carry on with the reset frame, so its first beat meets the next
       frame's foot word.
   * - C2
     - The next frame's column 0 foot word was accepted during the last pass
       of a frame, so the configuration copy changed under column 479.
     - serious
     - After the foot word of column 479, ``foot_ready`` stays low until the
       frame's trace-back has ended.
     - ``+test=config``: register write during the last pass and trace-back
     - ``c2_foot_taken_in_last_pass``, which every run catches by the check
       on ``foot_ready`` after the column 479 foot word
   * - C3
     - A transfer in the first cycle after a core reset was accepted by the
       skid buffer and then cleared by the registered reset.
     - serious
     - Each core ready output is also gated by the registered reset copy.
     - ``+test=resets``: transfer offered in the first cycle after reset
     - ``c3_ready_without_reset_copy``, which every run catches by the check
       on the ready outputs after ``rst_n``
   * - C4
     - A frame cut short left the next frame waiting for a trace-back that
       never comes, or let column 0 write a prefix SRAM that a pass was
       reading.
     - serious
     - A mismatch abandons the frame, its pass and its queued column, and the
       new frame is accepted only when the core is idle.
     - ``+test=resync``: frame cut in mid-column and at a column boundary,
       each followed at once by a new one
     - ``c4_pass_survives_mismatch``, caught by ``+test=resync`` (the second
       beat of the frame after the cut in column 40 comes 84 cycles late) and
       ``+test=framing`` (result words)
   * - C5
     - A mismatch strobe one core cycle long was missed by the register
       clock in one of the two phases.
     - serious
     - Every event to the register file is a pulse exactly two core cycles
       long.
     - ``+test=framing``: ``RESYNC_COUNT`` read after each mismatch, and
       ``+test=gaps +seed=2``: the other ``reg_phase`` alignment
     - ``c5_one_cycle_mismatch_event``, caught by ``+test=framing``,
       ``+test=registers`` and ``+test=resync``. ``+test=gaps +seed=2`` has no
       mismatch, so it shows only the frame event in the other phase.

Review of the clock tree rebuild
--------------------------------

The request to rebuild the clock tree from a plan for release 1.1, with the
hold repair and clock gates that follow from it, was reviewed once before
work began, by a reviewer who had no part in it and worked from the
requirements, the request, the tree, route and ECO stages, the constraints,
run 018's record and clock report, and the clocking sections. The request was
fixed as below. Release 1.1 keeps the frozen RTL, so none of these cases is a
fault of the RTL, and none is planted.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CT1
     - A target of a mean insertion no later than 472 ps lets the mean fall
       freely, while the chip balances its registers to the block's mean, from
       which every port budget counts. A mean of 400 ps at SS would deliver
       inputs 72 ps late against a chip balanced to release 1.0.
     - serious
     - The specification gives the new means of ``clk`` and ``reg_clk`` at
       each corner, and the release and integration notes give them as a
       change that the chip must take up. The before figure is sign-off's
       471.9 ps.
     - The specification and the integration notes give run 021's means at
       SS, TT and FF (release 1.1 is not released, so it has no release
       notes); ``make clock-measure`` agrees with sign-off's
       ``clock_arrival_*`` figures on run 021 within 0.6 ps
   * - CT2
     - Dropping the chain after the register clock gate, or feeding the gate
       deeper in the tree, puts the two-corner sessions' error (the FF view
       takes the SS latency up to the gate) on every ``reg_clk`` path, 145 ps
       at a gate fed at 350 ps, so repair pads those paths.
     - serious
     - The gate stays fed from the root with ``reg_clk`` balanced after it.
       The gate is not split.
     - One-corner stage figures and sign-off hold at FF on run 021 (+2.7 ps,
       ``reg_clk`` mean 374.9 ps at SS)
   * - CT3
     - After splitting, one enable driver cannot stand beside five gates, and a
       cloned driver moves the detour to its inputs, which a ratio on the
       enable net alone does not see. Counting gates in the buffer area target
       spends most of the 30% on the new gates.
     - serious
     - The plan says that the enable logic is not cloned. Enable nets are held
       to 10 um and 1.3 times over Steiner. The area target counts the tree's
       buffers, with gates apart.
     - ``make clock-measure`` and ``make net-detours`` on run 021 (tree
       buffers 97.8 um2, gates 295.5 um2 apart; 7 of 606 enable nets listed)
   * - CT4
     - Hold-cell targets can be met by lowering the repair margin, which moves
       the cells to the ECO on the routed block, and a ratio to the tree's
       count tightens as the tree improves.
     - serious
     - Hold cells are counted from every stage, the ECO's included. The 10 ps
       margin stays. Global route adds at most 60.
     - ``make clock-measure`` (hold cells by stage) on run 021: 243.5 um2,
       604 added at global route
   * - CT5
     - Sign-off conditions stood among the targets that three attempts may
       leave open, so a release that misses sign-off, or one that recovers
       nothing, could go out.
     - serious
     - Sign-off, the R4 check, port budgets, clock slew and the project's own
       scripts are conditions. If both the clock power and the hold-cell
       targets are missed, release 1.0 stays the release.
     - Sign-off of run 021 (SIGNOFF PASS); both targets missed, so release
       1.0 stays
   * - CT6
     - Run 018's own figures (3.54 mW, 72.70 mW) decided pass or fail by
       noise.
     - minor
     - Clock power at least 10% lower, and total power below 72.70 mW.
     - Sign-off power figures of run 021 (5.23 and 74.42 mW)
   * - CT7
     - The cell area moves by more than the record check allows.
     - minor
     - A ``--record`` run and a confirming run are planned.
     - Sign-off ``record`` on run 021 (failed on power, endpoints and wire
       length), its ``--record`` run and the confirming build

Review of revision 2
--------------------

The request for revision 2, which puts the frame number into the result word
and changes the ``ID`` value by an ECO on release 1.0's routed database, was
reviewed once, by a reviewer who had no part in the request. The request was
fixed as below. The last column names the check or run that shows each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Faults and a test asked for a frame number that changes while a word
       is held, or one taken from the next frame. The next frame's column 0
       foot word can only be taken after the last word has left, because
       ``foot_ready`` is low from the foot word of column 479 on. Such a fault
       changes no port, so the faults check fails on it, and the test cannot
       be built.
     - serious
     - The specification states that frames never overlap. The faults are
       ones that the ports can show: the skid register without the field,
       the field one bit off, a nonzero bit in 31 to 24, and the number taken
       from the last accepted foot word. A start offered during the
       trace-back is tested as taken only after the last word.
     - ``[[fault]]`` entries of ``signoff/stixel_rev2.toml`` (skid register
       without the field, field one bit off, nonzero bit in 31:24, number
       from the last accepted foot word), and revision 2's ``+test=gaps``
       runs, which offer the next start while the words leave
   * - E2
     - The bench took its expected ID from the RTL package, so a fault that
       leaves ``ID_VALUE`` at revision 1's value moves the bench's
       expectation with it and is never caught.
     - serious
     - The patched bench holds ``0x53545802`` as a constant of its own, taken
       from the interface document.
     - The revision 2 bench's own constant, a ``[[fault]]`` with ``ID_VALUE``
       left at revision 1, and the ``ID`` reads after each reset in
       revision 2's ``+test=resets`` run
   * - E3
     - A ``[frozen]`` table that excepts only the patch's cells fails as soon
       as repair resizes and moves a cell of the starting database, or the
       tree edit touches a clock cell.
     - serious
     - Legalization runs with the starting cells locked, or the resized and
       tree-edited cells are listed under ``except`` with their reason, and
       ``cells_resized`` is bounded. Fill and tap cells are not compared.
     - Frozen check and goals of the revision-2 configuration
   * - E4
     - A bound on ``nets_rerouted`` taken from the patch alone fails. The
       router moves neighbouring nets, scan stitching spreads the new flops
       over up to 14 chains, and ``scan_en`` and the clock leaves change too.
     - serious
     - The bounds come from a trial round with a stated margin, and nets
       whose connections changed are reported apart from nets that the
       router disturbed.
     - Goals of the revision-2 configuration, and the ECO run record
   * - E5
     - CI ran only the bench of the patched copy, so a mutant that survives
       in the new field would first show in a run of hours.
     - serious
     - CI also runs mutants and coverage on the patched copy, and its run
       time is measured.
     - ``make ci`` (mutants and coverage on the patched copy)
   * - E6
     - A field read from the last accepted foot word passes when every foot
       word of a frame carries the same number.
     - minor
     - One bench run sends the later foot words of a frame with another
       number.
     - Revision 2's ``+test=workload`` and ``+test=gaps`` runs, whose foot
       words of columns 1 to 479 carry other numbers
   * - E7
     - The base configuration allows ``res_tdata[17]`` to ``res_tdata[23]``
       as constant outputs, which in revision 2 would let a field stuck at
       zero pass.
     - minor
     - The revision-2 configuration drops them from its allow list.
     - Structure check of the revision-2 configuration
   * - E8
     - ``[frozen]`` fails on an ``except`` pattern that matches no change,
       takes one reason for all its patterns, and counts ``cells_moved`` over
       every starting cell. A list of resized cells written in advance fails
       when repair resizes none, and a goal of 0 moved cells fails when a
       resized cell is legalized.
     - serious
     - ``except`` lists exactly the cells that a first run prints, under one
       reason. Starting cells other than new and resized ones are locked, and
       ``cells_moved`` is bounded from a trial round.
     - Frozen check and goals of the revision-2 configuration
   * - E9
     - Routing the touched nets, then repair, then fill leaves the repair's
       cells unrouted before fill, and ``repair_timing`` stopped on a merged
       database in run 021.
     - serious
     - Repair runs in rounds as the base ECO stage does: extraction, the
       stage's own sizing and delay cells, routing of every net whose wires,
       pins or pin places changed, and a merge. Fill comes last.
     - Routing and LVS checks of the revision-2 configuration
   * - E10
     - The thirteen review faults ran only on the base configuration's
       unpatched bench, so a bench patch that weakened the result-word or
       register checks would pass.
     - serious
     - The faults also run on the revision-2 configuration, each applied
       together with the patches in ``eco/``.
     - Faults check of the revision-2 configuration
   * - E11
     - The base build is to give run 018's database exactly, but a difference
       had no stated outcome, and the make's default goal stops at global
       placement.
     - minor
     - The target that builds the final database is named. A difference is
       traced to the first stage database that shows it, and to its cause,
       before the ECO is built on it.
     - Rebuild of the base in the closing run
   * - E12
     - Restoring ``runs/signoff.csv`` only at the closing run leaves every
       earlier sign-off of the base failing its record check against run
       021's figures.
     - minor
     - Run 018's rows come back at once. The layout picture is the
       revision-2 block's.
     - Record check of the base configuration
   * - E13
     - CI did not synthesize the patched RTL, so a patch that breaks
       synthesis would land green, and a run-time overrun could be met by
       cutting checks.
     - minor
     - CI synthesizes the patched RTL and runs sign-off's ``--early`` check
       on it. No CI check is cut, and an overrun is stated.
     - ``make ci``

Review of release 2.1
---------------------

Release 2.1 repairs two faults of release 2.0 by one ECO on its routed
database: ``res_tvalid`` during a core reset, and the choice between two held
starts after a mismatch or reset. The change was reviewed once, before its
layout run, in a review apart from the change's writing that got the
requirements, the request, the specification, the interface and the RTL
patch, and worked the cases through the rule by hand and with the reader
alone in a simulation. The first three rows changed the rule. G6 was found
afterwards by the stream model's tests, and G7 by the layout run (run 024).
The last column names the check or run that shows each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The first rule counted columns from the core reset on both links. A
       reset in the documented case drops the old frame's first beat, and a
       second reset while the beat stream drops that frame's column 0 loses
       the held foot start, so the counts start 481 columns apart. Every later
       decision then drops the wrong start, and one frame in fourteen was
       processed in simulation, where release 2.0 recovered at frame 3.
     - serious
     - After a core reset each link counts from its first start, so the first
       decision after a reset sees equal counts and drops the beat start.
     - Second-reset cases of ``+test=resync`` (fault ``rel21_counts_from_reset``) and the model's second-reset tests
   * - G2
     - A link that leaves out two whole frames stays two frames off the other
       at equal counts, and decisions by count with turns on ties undo each
       other, so no later frame is processed. Release 2.0's number order
       recovered with frames numbered one up.
     - serious
     - Only the first decision after a mismatch or reset goes by count. Later
       decisions before the next frame go by release 2.0's number order.
     - Model tests of links that leave out one to three frames
       (``make rel21-test-model``)
   * - G3
     - Two neighbouring frames with the same number let a start pair with the
       wrong frame, and a frame of one frame's beats and the next frame's
       foot words is processed and counted.
     - serious
     - The specification requires each frame's number to differ from those
       of the two frames before it, and says what equal numbers cost.
     - Specification, section Framing and resynchronization
   * - G4
     - A mismatch found in the cycle in which ``rst_n`` falls gives a
       one-cycle event, which one register-clock edge in two samples, against
       "no event is counted" (also in release 2.0).
     - minor
     - The documents say that such a mismatch is counted only if
       ``reg_phase`` is high in the next cycle. The RTL is unchanged.
     - Interface, section Requests that meet
   * - G5
     - The documents described the reset gate for the ready outputs only, gave
       no budget for the new path from ``rst_n`` to ``res_tvalid``, said that
       a reset in a trace-back leaves no result words although the words sent
       stay sent, and gave a ``res_tvalid`` guard band measured on release
       1.0's views.
     - minor
     - The specification gives each gate, the interface the open packet, and
       the integration notes the arcs. The guard band comes from views of the
       release 2.1 layout.
     - Specification and interface; ``make rel21-views`` and ``make
       rel21-view-timing``
   * - G6
     - A stray beat start on beat 127 of a column carries ``disp_tlast``. With
       the next frame's number it pairs, fails again as beat 0 of the frame it
       formed, and stays held. Dropping it was the first decision, so the next
       one went by number, and with random numbering the model lost nine
       frames.
     - serious
     - Dropping the start that caused the mismatch does not count as a
       decision, so the next decision again goes by count.
     - Stray beat 127 case of ``+test=resync`` (fault ``rel21_kept_drop_decides``) and the model's kept-start test
   * - G7
     - Gating ``res_tvalid`` by ``rst_n`` as well as the core's reset copy
       puts a path from ``rst_n`` on the west edge to ``res_tvalid`` on the
       south edge, about 195 um, with 188 ps for it, into a layout whose pins
       and cells are fixed. Release 2.1's ECO missed it by 116.0 ps at SS
       after two repair rounds (run 024).
     - serious
     - ``res_tvalid`` is gated by the reset copy alone, so it is low from the
       second cycle of a core reset, the first cycle in which the core is
       held in reset, and no path runs from ``rst_n`` to it. A word offered in
       the first cycle can still leave at its end and counts as sent; a frame
       whose last word leaves so is counted only if ``reg_phase`` is high in
       the next cycle. The trace-back needs no gate of its own, since the same
       copy resets it.
     - Reset cases of ``+test=resets`` (faults ``rel21_valid_ungated``,
       ``rel21_event_outlasts_reset``); the release 2.1 ECO's timing
