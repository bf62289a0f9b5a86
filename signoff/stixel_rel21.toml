include = "signoff/stixel.limits.toml"
design = "build/rel21/design.json"

[files]
synth = "build/rel21/flow/results/1_synth.v"
odb = "build/rel21/flow/results/6_final.odb"
gds = "build/rel21/flow/results/6_final.gds"

# Release 2.1 is an ECO on revision 2's final database
[frozen]
start = "build/rev2/flow/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_75301_", "_75302_", "_75303_", "_75304_", "_75305_", "_75306_", "_75307_", "_75308_", "_75309_",
  "_75310_", "_75311_", "_75312_", "_75313_", "_75314_", "_75315_", "_75316_", "_75317_", "_75318_",
  "_75319_", "_75320_", "_75321_", "_75322_", "_75323_", "_75324_", "_75325_", "_75326_", "_75327_",
  "_75328_", "_75329_", "_75330_", "_75331_", "_75333_", "_75336_", "_75337_", "_75338_", "_75339_",
  "_75340_", "_75341_", "_75342_", "_75343_", "_75344_", "_75345_", "_75346_", "_75347_", "_75348_",
  "_75349_", "_75350_", "_75351_", "_75352_", "hold16671", "hold16751", "hold17182", "hold17868",
  "u_reader.beat_counting$_SDFF_PP0_", "u_reader.beat_kept$_SDFF_PP0_",
  "u_reader.column_lead[0]$_SDFF_PP0_", "u_reader.column_lead[1]$_SDFF_PP0_",
  "u_reader.column_lead[2]$_SDFF_PP0_", "u_reader.column_lead[3]$_SDFF_PP0_",
  "u_reader.column_lead[4]$_SDFF_PP0_", "u_reader.column_lead[5]$_SDFF_PP0_",
  "u_reader.column_lead[6]$_SDFF_PP0_", "u_reader.column_lead[7]$_SDFF_PP0_",
  "u_reader.column_lead[8]$_SDFF_PP0_", "u_reader.column_lead[9]$_SDFF_PP0_",
  "u_reader.column_lead[10]$_SDFF_PP0_", "u_reader.decided$_SDFF_PP0_",
  "u_reader.foot_counting$_SDFF_PP0_", "u_reader.foot_kept$_SDFF_PP0_"
]
reason = "release 2.1 removes the 49 gates of the reader's old drop and ready logic and 4 hold cells on its paths, and adds the reader's 16 new flops on the clock leaf beside them"

# Bounds on the ECO, from its first frozen check on release 2.0's database (run 027: 286 cells
# added, 53 removed, 1 resized, 0 moved, 785 nets rerouted) with a margin for the router and
# repair, which touch neighbours: a quarter more, and at least 4
[[goal]]
figure = "cells_added"
max = 358

[[goal]]
figure = "cells_removed"
max = 67

[[goal]]
figure = "cells_resized"
max = 5

[[goal]]
figure = "cells_moved"
max = 4

[[goal]]
figure = "nets_rerouted"
max = 982

# Own behavioural models with true writes
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/stixel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stixel.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops, ties every clock gate's test enable to scan_en and stitches 16 chains after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the clk flops to the reg_clk flops"

# Ports that the interface fixes
[[allow]]
what = "constant_output"
names = ["res_tdata[24]", "res_tdata[25]", "res_tdata[26]", "res_tdata[27]", "res_tdata[28]", "res_tdata[29]", "res_tdata[30]", "res_tdata[31]", "axil_bresp", "axil_rresp", "axil_rdata[26]", "axil_rdata[27]", "axil_rdata[29]", "axil_rdata[31]"]
reason = "the result word's bits 31 to 24 are zero and every AXI4-Lite response is OKAY, as the interface gives them; only ID has bits in byte 3 of the read data, and its bits 26, 27, 29 and 31 are zero"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[3]"]
reason = "registers are word-addressed and no register field lies in byte 3"

# Review findings planted back into the RTL, each with the eco/ patches applied over it, so
# that a bench patch that weakens a check is caught too
[[fault]]
patch = "tests/faults/r1_pass_takes_next_column.patch"
build = "make rel21-sources"
fails = "bench:run/test=gaps,seed=1"

[[fault]]
patch = "tests/faults/r2_config_copy_after_column0.patch"
build = "make rel21-sources"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/r3_foot_column_unchecked.patch"
build = "make rel21-sources"
fails = "bench:run/test=framing"

[[fault]]
patch = "tests/faults/r3_reset_without_resync.patch"
build = "make rel21-sources"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/r4_reg_phase_through_flop.patch"
build = "make rel21-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/r5_invalid_pixels_vote.patch"
build = "make rel21-sources"
fails = "bench:run/test=gaps,seed=2"

[[fault]]
patch = "tests/faults/r6_core_ready_without_raw_reset.patch"
build = "make rel21-sources"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/r6_register_ready_without_raw_reset.patch"
build = "make rel21-sources"
fails = "bench:run/test=resets"

[[fault]]
name = "rel21_c1_frame_numbers_ignored"
build = "sh -c 'patch -s -p1 -d build/rel21 < tests/faults/rel21_c1_frame_numbers_ignored.patch'"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/c2_foot_taken_in_last_pass.patch"
build = "make rel21-sources"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/c3_ready_without_reset_copy.patch"
build = "make rel21-sources"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/c4_pass_survives_mismatch.patch"
build = "make rel21-sources"
fails = "bench:run/test=resync"

[[fault]]
patch = "tests/faults/c5_one_cycle_mismatch_event.patch"
build = "make rel21-sources"
fails = "bench:run/test=framing"

# Faults of revision 2's change and the one review fault whose lines release 2.1 changes,
# written against the patched copy
[[fault]]
name = "rev2_skid_without_number"
build = "sh -c 'patch -s -p1 -d build/rel21 < tests/faults/rev2_skid_without_number.patch'"
fails = "bench:run/test=gaps,seed=1"

[[fault]]
name = "rev2_number_one_bit_up"
build = "sh -c 'patch -s -p1 -d build/rel21 < tests/faults/rev2_number_one_bit_up.patch'"
fails = "bench:run/test=workload"

[[fault]]
name = "rev2_result_bit24_set"
build = "sh -c 'patch -s -p1 -d build/rel21 < tests/faults/rev2_result_bit24_set.patch'"
fails = "bench:run/test=workload"

[[fault]]
name = "rev2_number_from_last_foot"
build = "sh -c 'patch -s -p1 -d build/rel21 < tests/faults/rev2_number_from_last_foot.patch'"
fails = "bench:run/test=workload"

[[fault]]
name = "rev2_id_of_revision_1"
build = "sh -c 'patch -s -p1 -d build/rel21 < tests/faults/rev2_id_of_revision_1.patch'"
fails = "bench:run/test=workload"

# Faults of release 2.1's repairs, written against the patched copy

[[fault]]
name = "rel21_valid_ungated"
build = "sh -c 'patch -s -p1 -d build/rel21 < tests/faults/rel21_valid_ungated.patch'"
fails = "bench:run/test=resets"

[[fault]]
name = "rel21_event_outlasts_reset"
build = "sh -c 'patch -s -p1 -d build/rel21 < tests/faults/rel21_event_outlasts_reset.patch'"
fails = "bench:run/test=resets"

[[fault]]
name = "rel21_number_order"
build = "sh -c 'patch -s -p1 -d build/rel21 < tests/faults/rel21_number_order.patch'"
fails = "bench:run/test=resync"

[[fault]]
name = "rel21_lead_not_restarted"
build = "sh -c 'patch -s -p1 -d build/rel21 < tests/faults/rel21_lead_not_restarted.patch'"
fails = "bench:run/test=resync"

[[fault]]
name = "rel21_counts_from_reset"
build = "sh -c 'patch -s -p1 -d build/rel21 < tests/faults/rel21_counts_from_reset.patch'"
fails = "bench:run/test=resync"

[[fault]]
name = "rel21_kept_drop_decides"
build = "sh -c 'patch -s -p1 -d build/rel21 < tests/faults/rel21_kept_drop_decides.patch'"
fails = "bench:run/test=resync"
