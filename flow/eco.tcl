# Post-route timing ECO of stixel: hold repair on extracted wires
#
# The route stage repairs hold on global-route estimates. Extracted wires move some short
# paths, and sign-off times those. This stage extracts the routed block with OpenRCX, repairs
# hold at both corners in the func and shift modes, legalizes only the new cells, and routes
# the nets that they touched. With nothing to repair it writes the database unchanged.

source $::env(FLOW_DIR)/common.tcl
read_corners

read_db $::env(RESULTS)/5_4_route.odb
set ::clock_tree_built 1
read_mode func
check_endpoints
set_dont_use $::tech_dont_use
set_routing_layers -signal $::tech_min_routing_layer-$::tech_max_routing_layer \
  -clock $::tech_min_clock_routing_layer-$::tech_max_routing_layer
set reports $::env(FLOW_BUILD)/reports
set results $::env(RESULTS)
set block [ord::get_db_block]
set period [get_property [get_clocks clk] period]

# Extraction, read once for each corner as in the finishing stage
proc extract { spef } {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}
define_process_corner -ext_model_index 0 X
extract $results/5_5_eco_before.spef

# Worst slack of each mode and corner
proc slack_table { } {
  set rows {}
  foreach mode {func shift} {
    read_mode $mode
    foreach corner {SS FF} {
      lappend rows [list $mode $corner [sta::worst_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner]]
    }
  }
  read_mode func
  return $rows
}
set before [slack_table]
set stream [open $reports/eco.rpt w]
puts $stream "Extracted slack before the ECO (ps)"
puts $stream [format "%-6s %-6s %9s %9s" mode corner setup hold]
foreach row $before {
  puts $stream [format "%-6s %-6s %+9.1f %+9.1f" {*}$row]
}

# Hold repair
# The margin keeps 5 ps over the extracted figure, since sign-off's extraction reads the
# same rules. Setup keeps no margin here: repair must not cost setup at all.
set hold_margin 5.0
set worst_hold [tcl::mathfunc::min {*}[lmap row $before { lindex $row 3 }]]
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [[$inst getMaster] getName]
}
set added {}
if { $worst_hold < $hold_margin } {
  global_route -start_incremental
  set hold_cells [lsearch -all -inline $::tech_hold_cells *_R]
  unset_dont_use $hold_cells
  foreach mode {func shift} {
    read_mode $mode
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0
  }
  set_dont_use $hold_cells
  read_mode func
  set resized {}
  foreach inst [$block getInsts] {
    if { ![dict exists $old_insts [$inst getName]] } {
      lappend added $inst
    } elseif { [dict get $old_insts [$inst getName]] != [[$inst getMaster] getName] } {
      lappend resized $inst
    }
  }

  # Only the new and resized cells move: the rest stay locked through legalization.
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $old_insts [$inst getName]] && $inst ni $resized \
      && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets on the new and resized cells' pins lose their wires and are routed again
  set touched [dict create]
  foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_overflow.rpt
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  puts $stream "\n[llength $added] cells added, [llength $resized] resized, [dict size $touched] nets routed again"
} else {
  puts $stream "\nno hold repair needed"
}

check_placement -verbose
check_keepout
check_endpoints
check_supplies
check_macros
write_stage $results/5_5_eco.odb

# Router results after the ECO
set markers 0
if { [file exists $reports/eco_drc.rpt] } {
  set drc [open $reports/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
puts $stream "router violations $markers"
close $stream
