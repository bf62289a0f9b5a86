Runs
====

One row per run that reached a stage. Timing is setup at SS, 0.63 V, 100 C in
the functional view (``scan_en`` held low) with 5% OCV and 34 ps of
uncertainty, from the flow's own reports. Hold, DRC and overflow are given
only where the run measured them. Up to run 017 the reports of the tree,
global-route and finishing stages loaded both corners in one session, whose
FF hold figures for the register clock were too low. From run 018 on, every
stage figure comes from sessions that load one corner, as sign-off does.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - :doc:`001_trial_placement`
     - a2d5f55
     - synthesis
     - +19.9
     - 0
     - not run
     - not run
     - not run
     - 5,606
     - 43,040
   * - :doc:`001_trial_placement`
     - a2d5f55
     - detailed placement
     - -20.3
     - -59.9
     - not run
     - 0 (estimate)
     - not run
     - 6,568
     - 45,049
   * - :doc:`003_clock_tree_global_route`
     - ac9014d (RTL of a2d5f55)
     - clock tree
     - +23.3
     - 0
     - -38.0 (FF, func)
     - not run
     - not run
     - 7,118
     - 49,208
   * - :doc:`003_clock_tree_global_route`
     - ac9014d (RTL of a2d5f55)
     - global route
     - +15.0
     - 0
     - -61.4 (FF)
     - 0
     - not run
     - 7,158
     - 49,591
   * - :doc:`005_first_gds`
     - 2ff33d7 (RTL of 0d9a90c)
     - clock tree
     - +8.3
     - 0
     - -39.3 (FF, func)
     - not run
     - not run
     - 7,281
     - 50,363
   * - :doc:`005_first_gds`
     - 2ff33d7 (RTL of 0d9a90c)
     - global route
     - -12.0
     - -12.0
     - -40.1 (FF, func)
     - 0
     - not run
     - 7,313
     - 50,671
   * - :doc:`005_first_gds`
     - 2ff33d7 (RTL of 0d9a90c)
     - GDS
     - +19.4
     - 0
     - -37.3 (FF, func)
     - 0
     - 0 router markers
     - 7,313
     - 50,671
   * - :doc:`006_first_signoff`
     - 2ff33d7 (RTL of 0d9a90c)
     - sign-off, both modes
     - +21.6
     - 0
     - -18.1 (SS)
     - 0
     - 0 (144 of 720 windows)
     - 7,313
     - 50,671
   * - :doc:`007_ports_tree_eco`
     - 6deeabf (RTL of 0d9a90c)
     - synthesis
     - +17.5
     - 0
     - not run
     - not run
     - not run
     - 5,702
     - 43,970
   * - :doc:`007_ports_tree_eco`
     - 6deeabf (RTL of 0d9a90c)
     - detailed placement
     - +1.0
     - 0
     - not run
     - 0 (estimate)
     - not run
     - 6,606
     - 46,329
   * - :doc:`007_ports_tree_eco`
     - 6deeabf (RTL of 0d9a90c)
     - clock tree
     - +3.4
     - 0
     - -58.9 (FF, func)
     - not run
     - not run
     - 7,249
     - 50,960
   * - :doc:`007_ports_tree_eco`
     - 6deeabf (RTL of 0d9a90c)
     - global route
     - -8.6
     - -8.6
     - -60.9 (FF, func)
     - 0
     - not run
     - 7,327
     - 51,679
   * - :doc:`007_ports_tree_eco`
     - 6deeabf (RTL of 0d9a90c)
     - detailed route
     - not run
     - not run
     - not run
     - not run
     - 0 (router)
     - 7,327
     - 51,679
   * - :doc:`008_eco_held_routing`
     - 09f9105 (RTL of 0d9a90c)
     - ECO, one round, held wires unseen (attempt A)
     - +5.0 (sign-off)
     - 0
     - -14.9 (FF, sign-off)
     - not run
     - 804 shorts (sign-off)
     - 7,335
     - not kept
   * - :doc:`008_eco_held_routing`
     - d4fdd56 (RTL of 0d9a90c)
     - ECO (two rounds), GDS, sign-off
     - +4.0 (sign-off)
     - 0
     - +4.9 (FF, sign-off)
     - not run
     - 0 (sign-off routing, DRC, LVS)
     - 7,337
     - 51,772
   * - :doc:`010_fitted_rc_stages`
     - a6a7c65 (RTL of 0d9a90c)
     - clock tree
     - +47.3 (fitted RC)
     - 0
     - -56.4 (FF, func, flow report)
     - not run
     - not run
     - 7,109
     - 50,662
   * - :doc:`010_fitted_rc_stages`
     - a6a7c65 (RTL of 0d9a90c)
     - global route
     - +24.2 (fitted RC)
     - 0
     - -63.5 (FF, func, flow report)
     - 0
     - not run
     - 7,184
     - 51,394
   * - :doc:`010_fitted_rc_stages`
     - a6a7c65 (RTL of 0d9a90c)
     - detailed route
     - +33.2 (OpenRCX, before ECO)
     - 0
     - not run
     - not run
     - 0 (router)
     - 7,184
     - 51,394
   * - :doc:`011_head_flow_signoff`
     - eb1d7ce (RTL of 0d9a90c)
     - ECO (two rounds), GDS, sign-off
     - +33.5 (sign-off)
     - 0
     - +5.5 (FF, sign-off)
     - 0
     - 0 (sign-off routing, DRC, LVS)
     - 7,189
     - 51,440
   * - :doc:`011_head_flow_signoff` (trial, HB1xp67 hold cells)
     - 61150bc with a changed copy (RTL of 0d9a90c)
     - clock tree; global route stopped on overflow after repair
     - +47.3 (fitted RC)
     - 0
     - -56.4 (FF, func, flow report)
     - 1 track (incremental reroute)
     - not run
     - 7,153
     - 53,831
   * - :doc:`012_handoff_views`
     - eb1d7ce (database); views by ``make views``
     - hand-off views (abstract, Liberty and SDC at SS, TT and FF)
     - as run 011
     - as run 011
     - as run 011
     - as run 011
     - as run 011
     - 7,189
     - 51,440
   * - :doc:`013_clean_checkout_rebuild`
     - 384d974 (flow of eb1d7ce), clean clone in another folder
     - ECO (two rounds), GDS, sign-off, views
     - +21.0 (sign-off)
     - 0
     - +5.1 (FF, sign-off)
     - 0
     - 0 (sign-off routing, DRC, LVS)
     - 7,174
     - 51,292
   * - :doc:`014_rc_neighbours`
     - e32c562 (database of run 011)
     - RC analysis of the routed database (``make rc-neighbours``)
     - as run 011
     - as run 011
     - as run 011
     - as run 011
     - as run 011
     - 7,189
     - 51,440
   * - :doc:`015_views_load_early`
     - e32c562 and 04e22cf (database of run 011)
     - hand-off views again, without the output load, then with early views
     - as run 011
     - as run 011
     - as run 011
     - as run 011
     - as run 011
     - 7,189
     - 51,440
   * - :doc:`016_cts_repeatability`
     - 3e60621 (flow of eb1d7ce), scratch clones
     - clock tree stage four times, global route twice
     - not measured
     - not measured
     - not measured
     - 0 (global route)
     - not run
     - as run 011
     - as run 011
   * - :doc:`017_head_flow_no_mirroring`
     - cf48809 (RTL of 0d9a90c)
     - ECO (two rounds), GDS, sign-off, views
     - +30.7 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 0
     - 0 (sign-off routing, DRC, LVS)
     - 7,173
     - 51,279
   * - :doc:`018_closing_run`
     - 8e7e82c (RTL of 0d9a90c)
     - clock tree (one-corner figures)
     - +45.2
     - 0
     - +9.6 (FF)
     - not run
     - not run
     - 7,109
     - 50,662
   * - :doc:`018_closing_run`
     - 8e7e82c (RTL of 0d9a90c)
     - global route (one-corner figures)
     - +20.8
     - 0
     - +8.9 (FF)
     - 0
     - not run
     - 7,168
     - 51,230
   * - :doc:`018_closing_run`
     - 8e7e82c (RTL of 0d9a90c)
     - ECO (two rounds), GDS, sign-off, from an empty build folder
     - +30.7 (sign-off)
     - 0
     - +4.7 (FF, sign-off)
     - 0
     - 0 (sign-off routing, DRC, LVS)
     - 7,173
     - 51,279
   * - :doc:`019_clock_tree_trials`
     - 419e2b6 (trial B5, placement of run 018)
     - clock tree (one-corner figures)
     - +45.7
     - 0
     - +8.5 (FF)
     - not run
     - not run
     - 7,070
     - 50,340
   * - :doc:`019_clock_tree_trials`
     - 419e2b6 (trial B5, placement of run 018)
     - global route (one-corner figure at SS only)
     - +34.1
     - 0
     - +14.7 (SS)
     - 0
     - not run
     - 7,106
     - 50,930
   * - :doc:`020_release_1_1_closing_attempts`
     - 4a1b1c9 (RTL of 0d9a90c), second attempt
     - clock tree (one-corner figures)
     - +45.7
     - 0
     - +9.3 (FF)
     - not run
     - not run
     - 7,061
     - 50,243
   * - :doc:`020_release_1_1_closing_attempts`
     - 4a1b1c9 (RTL of 0d9a90c), second attempt
     - global route (one-corner figures)
     - +35.9
     - 0
     - +7.0 (FF)
     - 0
     - not run
     - 7,098
     - 50,848
   * - :doc:`020_release_1_1_closing_attempts`
     - 44b9ec9 (RTL of 0d9a90c), third attempt
     - three ECO rounds, GDS (finishing stage's one-corner figures)
     - -8.0
     - -8.0
     - +3.8 (FF)
     - 0
     - 0 (router)
     - not measured
     - not measured
   * - :doc:`020_release_1_1_closing_attempts`
     - 6686431 (RTL of 0d9a90c), fourth attempt
     - third ECO round, stopped in its routing (FLW-0094)
     - -3.6 (extracted, before the round)
     - not measured
     - -8.4 (FF, extracted, before the round)
     - 0
     - not run
     - not measured
     - not measured
   * - :doc:`021_planned_tree_closing_run`
     - 0f25228 (RTL of 0d9a90c), from an empty folder
     - global route (one-corner figures)
     - +35.9
     - 0
     - +7.0 (FF)
     - 0
     - not run
     - 7,098
     - 50,848
   * - :doc:`021_planned_tree_closing_run`
     - 7656dff (ECO rounds and later stages, same folder)
     - three ECO rounds, GDS (finishing stage's one-corner figures)
     - +20.5
     - 0
     - +2.3 (FF)
     - 0
     - 0 (router)
     - 7,167
     - 51,515
   * - :doc:`021_planned_tree_closing_run`
     - 7656dff; record d65c9cb
     - sign-off (SIGNOFF PASS after ``--record``)
     - +23.0
     - 0
     - +2.7 (FF)
     - 0
     - 0 (deck)
     - 7,166.7
     - 51,515
   * - :doc:`022_revision_2_eco`
     - ba1a71e (release 1.0 rebuilt); 17d1843 (ECO and sign-off); record 5fed0f3
     - sign-off of both (release 1.0 rebuilt to run 018's database; revision 2 SIGNOFF PASS after ``--record``)
     - +27.1
     - 0
     - +5.5 (FF)
     - 0
     - 0 (deck)
     - 7,183.0
     - 51,348
   * - :doc:`023_release_2_1_first_eco`
     - before 0c2f7e7 (release 2.1's first ECO)
     - release 1.0 and 2.0 rebuilt; release 2.1's ECO stopped in its first repair round
     - -213.9 (after the patch)
     - not recorded
     - not recorded
     - not run
     - not recorded
     - not recorded
     - not recorded
   * - :doc:`024_release_2_1_eco`
     - c49abcf (started on b7534ab)
     - release 1.0 and 2.0 rebuilt; release 2.1's ECO to GDS, setup missed on ``rst_n`` to ``res_tvalid``
     - -116.0
     - -116.0
     - -7.6 (FF)
     - not run
     - 0 (router)
     - 7,212
     - 51,588
   * - :doc:`025_release_2_1_reset_copy`
     - 4bfb327 (sign-off configuration 4dce933)
     - release 2.1's ECO with ``res_tvalid`` gated by the reset copy, to GDS; sign-off PASS (30 checks)
     - +17.3
     - 0.0
     - +5.6 (FF)
     - not run
     - 0
     - 7,211
     - 51,588
   * - :doc:`026_release_2_1_from_empty`
     - 870234e (started on 3ede537; release 1.0 built on 505d226)
     - make signoff from an empty folder: all three releases rebuilt byte for byte; release 2.1 sign-off PASS (30 checks)
     - +17.3
     - 0.0
     - +5.6 (FF)
     - not run
     - 0
     - 7,211
     - 51,588
   * - :doc:`027_release_2_1_via_resistance`
     - a3e451d (sign-off configuration bd0c614)
     - release 2.1's ECO on extractions with the kit's via resistances, to GDS; sign-off PASS (30 checks); stage figures equal sign-off's
     - +23.1
     - 0.0
     - +5.9 (FF)
     - not run
     - 0
     - 7,211
     - 51,581
   * - :doc:`028_signoff_steps_side_by_side`
     - b69e34a
     - make signoff on run 027's built folder, its steps side by side: only the pending ``rc_fit`` and ``margins`` steps fail; release 2.1 sign-off PASS (31 checks)
     - +23.1
     - 0.0
     - +5.9 (FF)
     - not run
     - 0
     - 7,211
     - 51,581
   * - :doc:`029_release_2_1_from_empty`
     - 978bb33
     - make signoff from an empty build folder: all three releases rebuilt byte for byte; release 2.1 sign-off PASS (31 checks); the pending steps and the model tests (no pytest on the machine) fail
     - +23.1
     - 0.0
     - +5.9 (FF)
     - not run
     - 0
     - 7,211
     - 51,581
   * - :doc:`030_release_2_1_from_empty_again`
     - 978bb33
     - make signoff from an empty build folder, again: all three releases rebuilt byte for byte; release 2.1 sign-off PASS (31 checks); the pending steps and the views (a race between their sessions) fail
     - +23.1
     - 0.0
     - +5.9 (FF)
     - not run
     - 0
     - 7,211
     - 51,581
