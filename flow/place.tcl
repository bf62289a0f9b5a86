# Placement of stixel

source $::env(FLOW_DIR)/common.tcl
read_tech

read_db $::env(RESULTS)/4_scan.odb
read_constraints $::env(SDC_FILE)
set_fitted_rc
set_dont_use $::tech_dont_use
set_routing_layers -signal $::tech_min_routing_layer-$::tech_max_routing_layer \
  -clock $::tech_min_clock_routing_layer-$::tech_max_routing_layer
set reports $::env(FLOW_BUILD)/reports

# Tie cells
# Synthesis leaves one tie cell for each constant, and one TIELOx1 drove 153 register inputs
# across the die with a 7.5 ns edge. Each load now gets a tie cell of its own, which global
# placement puts beside it. Done after global placement, the timer then took the new ties'
# loads for unconstrained endpoints rather than constants.
foreach tie [list $::tech_tie_low $::tech_tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# Port buffers
# Every switching port gets a buffer of its own, so that the block's inputs see one pin's
# load and its outputs one cell's drive. The clock ports are left to the tree. The scan ports
# are still unconnected here and get theirs once the chains are stitched.
buffer_ports -inputs -outputs -buffer_cell [lindex $::tech_min_buffer 0]

# reg_phase has one load, the register clock gate's enable, which the clock tree puts beside
# the pin. A buffer there cost the gating check (review item R4) 190 ps after the tree, since
# the resizer sized it up to drive the wire to the gate's first place, so the port drives the
# enable itself.
set phase_port [[ord::get_db_block] findBTerm reg_phase]
set phase_net [$phase_port getNet]
foreach iterm [$phase_net getITerms] {
  set buffer [$iterm getInst]
  if { ![string match BUF* [[$buffer getMaster] getName]] } {
    continue
  }
  set buffered [[$buffer findITerm Y] getNet]
  foreach load [$buffered getITerms] {
    if { [$load getInst] != $buffer } {
      $load disconnect
      $load connect $phase_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffered
}
if { [llength [$phase_net getITerms]] != 1 } {
  utl::error FLW 12 "reg_phase drives [llength [$phase_net getITerms]] pins, not the gate alone"
}

# Global placement
# The placer is steered by functional timing, with scan_en held low as in the func mode.
# Left free, the 6,800 scan enable loads at the core period would rank first.
set_case_analysis 0 [get_ports scan_en]
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
unset_case_analysis [get_ports scan_en]

# Scan chains
source $::env(FLOW_DIR)/stitch.tcl

# Scan port buffers, placed at the pins
# A scan input drives only its chain's first SI, so the buffer takes the whole net. The last
# flop of a chain also drives functional logic, so a scan output's buffer is a cell of its own
# between that net and the port, and the functional loads stay where they are.
set min_buffer [lindex $::tech_min_buffer 0]
set buffer_master [[ord::get_db] findMaster $min_buffer]
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction index] } {
    continue
  }
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { [[$block getCoreArea] yMin] + 1000 }]
  if { $direction == "in" } {
    insert_buffer -net [$net getName] -buffer_cell $min_buffer \
      -buffer_name scan_in_buffer_$index -net_name scan_in_buffered_$index \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  } else {
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    set port_net [odb::dbNet_create $block scan_out_port_$index]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
global_connect


# Global placement leaves some cells over the keep-out, and CI checks this database, so it
# is legalized here once already.
detailed_placement
check_keepout

check_endpoints
check_supplies
check_macros
write_stage $::env(RESULTS)/5_1_global.odb
if { [info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) == "global" } {
  exit
}

# Electrical repair
estimate_parasitics -placement
repair_design
global_connect

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_keepout

check_endpoints
check_supplies
check_macros
write_stage $::env(RESULTS)/5_place.odb

# Timing at the slow corner
# Paths are listed in the func view, since scan_en paths lead the flow view.
estimate_parasitics -placement
report_cells $reports/place_cells.rpt
write_slack $reports/place_timing.rpt
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 40 -format end >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 12 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 1 > $reports/place_paths.rpt

# Congestion
set_global_routing_layer_adjustment $::tech_min_routing_layer-$::tech_max_routing_layer 0.25
utl::teeStringBegin
global_route -allow_congestion -verbose
set log [utl::teeStringEnd]
set stream [open $reports/place_congestion.rpt w]
regexp {Final congestion report:.*?\nTotal[^\n]*\n} $log table
puts $stream $table
close $stream

# Picture
save_image -resolution 0.25 -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} $reports/place.png
