# A stage's timing at one corner, as sign-off times the block
#
# With both corners in one session, the timer gives the FF view of the register clock the SS
# delays up to its gate, so the stages repair in two-corner sessions but take the figures that
# the run records from sessions like this one. TIMING_WIRES is placement, global_routing or
# the path of a SPEF.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corner.tcl

set corner $::env(TIMING_CORNER)
if { $corner ni {SS FF} } {
  utl::error FLW 140 "TIMING_CORNER is $corner, not SS or FF"
}
read_corner $corner
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_mode func
check_endpoints

# Wires
set wires $::env(TIMING_WIRES)
if { $wires in {placement global_routing} } {
  set_fitted_rc
  estimate_parasitics -$wires
} elseif { [file exists $wires] } {
  read_spef -corner $corner $wires
} else {
  utl::error FLW 141 "TIMING_WIRES is $wires, not an estimate or a SPEF file"
}

# Worst and total slack of each mode, and the gating check from reg_phase (review item R4)
# The constraints are read again after the wires, since the port budgets count from the
# clock arrivals that the wires give.
set gate_enable [get_pins [string map {\\ {}} [[[register_clock_gate] findITerm ENA] getName]]]
set report $::env(TIMING_REPORT)
set paths [file rootname $report]
set stream [open $report.partial w]
foreach mode {func shift} {
  read_mode $mode
  foreach {check delay} {setup max hold min} {
    puts $stream [format "%-5s %-5s %-2s  wns %8.1f ps  tns %10.1f ps" $check $mode $corner \
      [sta::worst_slack -$delay -scene $corner] [sta::total_negative_slack -$delay -scene $corner]]
  }
  puts $stream [format "gate  %-5s %-2s  setup %8.1f ps  hold %8.1f ps" $mode $corner \
    [get_property $gate_enable slack_max] [get_property $gate_enable slack_min]]
  report_checks -path_delay max -group_path_count 40 -format end > ${paths}_${mode}_paths.rpt
  report_checks -path_delay min -group_path_count 20 -format end >> ${paths}_${mode}_paths.rpt
}
close $stream
file rename -force $report.partial $report
