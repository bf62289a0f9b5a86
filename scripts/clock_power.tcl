# Power of the clock cells at TT before routing, for judging a tree against a signed-off one
#
# OpenSTA gives a gated clock net the clock's own activity unless it is set, which makes an
# idle branch look busy. The enable and output activities of every clock gate are therefore
# taken from a workload simulation of an earlier build (sign-off's activity file), and a gate
# copy takes those of the gate it was copied from. POWER_DB and POWER_WIRES (placement,
# global_routing or a SPEF) name the database, POWER_ACTIVITY the activity file.

source $::env(FLOW_DIR)/common.tcl
source $::env(TECH_TCL)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
read_lef $::tech_lef
foreach lef [concat $::tech_cell_lefs $::tech_macro_lefs] {
  read_lef $lef
}
foreach lib $::tech_libs(TT) {
  read_liberty [timer_view $lib]
}
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_mode func
set wires $::env(POWER_WIRES)
if { $wires in {placement global_routing} } {
  set_fitted_rc
  estimate_parasitics -$wires
} elseif { [file exists $wires] } {
  read_spef $wires
} else {
  utl::error FLW 190 "POWER_WIRES is $wires, not an estimate or a SPEF file"
}

# Gate activities, in transitions per second in the file and per ps here
set stream [open $::env(POWER_ACTIVITY)]
set activities [dict create]
while { [gets $stream line] >= 0 } {
  if { [regexp {\((\S+)\.(ENA|GCLK)\)" \{(\S+) (\S+)\}} $line -> gate pin density duty] } {
    dict set activities $gate,$pin [list [expr { $density / 1e12 }] $duty]
  }
}
close $stream
set gates 0
set annotated 0
foreach inst [get_cells *] {
  if { ![string match ICG* [get_property $inst ref_name]] } {
    continue
  }
  incr gates
  set source [regsub {_leaf[0-9]+$} [get_full_name $inst] {}]
  foreach pin {ENA GCLK} {
    if { ![dict exists $activities $source,$pin] } {
      utl::error FLW 191 "no activity for $source/$pin in $::env(POWER_ACTIVITY)"
    }
    lassign [dict get $activities $source,$pin] density duty
    set_power_activity -pins [get_pins [get_full_name $inst]/$pin] -density $density -duty $duty
    incr annotated
  }
}
if { $gates == 0 } {
  utl::error FLW 192 "no clock gate in $::env(POWER_DB)"
}

# Clock cells by master: gates, and the buffers that the tree stage names
set power [dict create]
set count [dict create]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set name [get_full_name $inst]
  if { ![string match ICG* $master] \
    && ![regexp {^(clkbuf|clock_|sram_clock|register_gate_clock|register_clock|delaybuf)} $name] } {
    continue
  }
  dict incr count $master
  set total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if { [dict exists $power $master] } {
    dict set power $master [expr { [dict get $power $master] + $total }]
  } else {
    dict set power $master $total
  }
}
set stream [open $::env(POWER_REPORT) w]
puts $stream "clock cells of $::env(POWER_DB) at TT, $annotated gate pins annotated"
set sum 0.0
foreach master [lsort [dict keys $power]] {
  puts $stream [format "%-24s %5d %8.3f mW" $master [dict get $count $master] \
    [expr { [dict get $power $master] * 1e3 }]]
  set sum [expr { $sum + [dict get $power $master] }]
}
puts $stream [format "%-24s %5s %8.3f mW" all "" [expr { $sum * 1e3 }]]
close $stream
