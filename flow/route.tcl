# Global and detailed routing of stixel

source $::env(FLOW_DIR)/common.tcl
read_corners

read_db $::env(RESULTS)/5_2_cts.odb
set ::clock_tree_built 1
read_mode func
check_endpoints
set_fitted_rc
set_dont_use $::tech_dont_use
set_routing_layers -signal $::tech_min_routing_layer-$::tech_max_routing_layer \
  -clock $::tech_min_clock_routing_layer-$::tech_max_routing_layer
set reports $::env(FLOW_BUILD)/reports
set block [ord::get_db_block]
set period [get_property [get_clocks clk] period]

# Nets of moved or new cells are routed again, and any overflow stops the stage
proc reroute_moved { } {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::reports/grt_overflow.rpt
  estimate_parasitics -global_routing
}

# Global route
# Run 007's detailed route took 4 h 49 min, and 10,000 of the 17,040 markers of its first pass
# were on M2, most of them end-of-line keep-outs at cell pins, while global route used only 19%
# of M2. M2 and M3 therefore keep more of their tracks for pin access than the layers above.
# Without -allow_congestion the router stops the stage on any overflow.
foreach {layer adjustment} {M2 0.5 M3 0.35 M4 0.15 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_overflow.rpt -verbose
set log [utl::teeStringEnd]
set stream [open $reports/grt_congestion.rpt w]
regexp {Final congestion report:.*?\nTotal[^\n]*\n} $log table
puts $stream $table
close $stream
estimate_parasitics -global_routing

# The port budgets count from mean arrivals, which the routed wires move
read_mode func

# Electrical repair on the routed wires
repair_design
reroute_moved

# Setup repair in the func mode
# The margin is the specification's 3% of the period for this stage.
set setup_margin [expr { 0.03 * $period }]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
reroute_moved

# Hold repair at both corners, in the func mode and then the shift mode
set hold_cells [lsearch -all -inline $::tech_hold_cells *_R]
unset_dont_use $hold_cells
set stream [open $reports/grt_hold.rpt w]
foreach mode {func shift} {
  read_mode $mode
  set before [llength [$block getInsts]]
  repair_timing -hold -hold_margin 10 -setup_margin $setup_margin
  puts $stream [format "%-5s %5d cells added" $mode [expr { [llength [$block getInsts]] - $before }]]
}
close $stream
set_dont_use $hold_cells
read_mode func
global_connect
reroute_moved

# Timing at global route
report_cells $reports/grt_cells.rpt
write_mode_slack $reports/grt_repair_timing.rpt
report_checks -path_delay max -group_path_count 12 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 1 > $reports/grt_paths.rpt
report_checks -path_delay max -group_path_count 40 -format end >> $reports/grt_repair_timing.rpt
write_clock_report $reports/grt_clock.rpt

check_placement -verbose
check_keepout
check_endpoints
check_supplies
check_macros
write_stage $::env(RESULTS)/5_3_grt.odb

# Detailed routing starts only from nearly met timing. Beyond 5% of the period the paths in
# grt_paths.rpt need a fix upstream, not a router run.
set wns [sta::worst_slack -max -scene SS]
if { $wns < -0.05 * $period } {
  utl::error FLW 50 [format "setup WNS at global route is %.1f ps" $wns]
}
if { [info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) == "global" } {
  exit
}

# Antennas
# The kit's LEF gives no antenna rules, so the check is expected to find nothing.
set antenna_log $reports/route_antennas.rpt
if { [check_antennas -report_file $antenna_log] > 0 } {
  repair_antennas
  check_placement
}

# Detailed route
# The router runs alone on the machine, so it takes 14 of its 15 cores; the stages before it
# keep the session's 8 threads, so that placement and global route repeat. The count is pinned
# here, so that the route repeats too.
set_thread_count 14
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $antenna_log

check_endpoints
check_supplies
check_macros
write_stage $::env(RESULTS)/5_4_route.odb

# Router results
set markers 0
if { [file exists $reports/route_drc.rpt] } {
  set stream [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
set stream [open $reports/route_summary.rpt w]
puts $stream "router violations $markers"
close $stream
