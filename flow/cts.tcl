# Clock tree of stixel, and timing repair on it

source $::env(FLOW_DIR)/common.tcl
read_corners

read_db $::env(RESULTS)/5_place.odb
read_mode func
check_endpoints
set_fitted_rc
set_dont_use $::tech_dont_use
set_routing_layers -signal $::tech_min_routing_layer-$::tech_max_routing_layer \
  -clock $::tech_min_clock_routing_layer-$::tech_max_routing_layer
set reports $::env(FLOW_BUILD)/reports
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]

proc buffer_named { pattern } {
  set found [lsearch -inline $::tech_clock_buffers $pattern]
  if { $found == "" } {
    utl::error FLW 40 "no clock buffer matches $pattern"
  }
  return $found
}
set tree_buffer [buffer_named BUFx12_*]
set root_buffer [buffer_named BUFx16f_*]

# SRAM clock pins off the net
# The tree builder would give the SRAMs a macro tree of their own, clocked far from their
# registers. They are hung on the register tree once it stands.
set sram_clocks {}
foreach iterm [[$clock_port getNet] getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lappend sram_clocks $iterm
  }
}
foreach iterm $sram_clocks {
  $iterm disconnect
}

# Register clock gate
# reg_clk is a generated clock on the gate's output. With both corners in one session, OpenSTA
# gives the fast corner the slow latency up to that pin, which stays small only while the gate
# sits near the root. The gate leaves the net here and is fed from the root once the tree
# stands.
set register_gate [register_clock_gate]
[$register_gate findITerm CLK] disconnect

# Tree
# Clock gates form a macro tree apart from the registers. Clusters of at most four gates
# within 20 um keep its leaf wires short, which brought the gated registers within 30 ps of
# the mean at SS.
clock_tree_synthesis -buf_list $tree_buffer -root_buf $root_buffer \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 20 \
  -dont_use_dummy_load

# Root at the pin
# The tree's root buffer stands at the middle of its sinks, and the port's BUFx2 drive would
# reach it over 100 um with a 350 ps edge. A buffer at the pin drives that trunk and, through
# two more buffers, the register clock gate. They let the gate sample reg_phase about
# 70 ps later, since the gate's edge comes some 430 ps before the registers' mean, from which
# reg_phase's budget counts. The resizer's own repair of the trunk would use SLVT buffers, so
# the tree is built without it.
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set root_y [expr { [[$block getCoreArea] yMin] + 1350 }]
proc microns { x y } {
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}
insert_buffer -net [[$clock_port getNet] getName] -buffer_cell $root_buffer \
  -buffer_name clock_root -net_name clock_root -location [microns $pin_x $root_y]
set root_net [[[[lindex [[$clock_port getNet] getITerms] 0] getInst] getFirstOutput] getNet]

# The tree builder moves a gate to the middle of its registers, so the gate goes back to the
# pin only now.
$register_gate setLocation [expr { $pin_x - [[$register_gate getMaster] getWidth] }] $root_y
[$register_gate findITerm CLK] connect $root_net
# Two buffers in series: with one, the gating check on reg_phase (review item R4) missed by
# 23 ps after the tree once reg_phase drove the gate straight from its pin.
for { set step 1 } { $step <= 2 } { incr step } {
  insert_buffer -buffer_cell $tree_buffer -buffer_name register_gate_clock \
    -net_name register_gate_clock_net \
    -load_pins [get_pins [string map {\\ {}} [[$register_gate findITerm CLK] getName]]] \
    -location [microns [expr { $pin_x - 2000 * $step }] $root_y]
}

set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement

# SRAMs on the register tree
# Each SRAM gets a buffer of its own beside its clock pin (25 fF). It is fed from a net of the
# ungated tree above the leaves, whose edges stay sharp under a long stub, chosen so that its
# arrival with that buffer and the stub comes nearest the registers' mean at SS. The estimate
# takes the buffer at 50 ps and the stub at M5's RC with some loss of edge. Only nets driven
# within 120 um are taken, and an SRAM with none so near takes the nearest.
proc ungated_nets { net } {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] \
      && $output != "NULL" && [$output getNet] != "NULL" } {
      lappend found [$output getNet] {*}[ungated_nets [$output getNet]]
    }
  }
  return $found
}
set candidates {}
foreach net [ungated_nets $root_net] {
  set registers [lmap load [$net getITerms] {
    if { ![regexp {^(SDF|DFF|DLL|DHL)} [[[$load getInst] getMaster] getName]] } { continue }
    set load
  }]
  if { [llength $registers] > 0 } {
    continue
  }
  set driver [$net getFirstOutput]
  set arrival [get_property [get_pins [string map {\\ {}} [$driver getName]]] arrival_max_rise]
  lappend candidates [list $net [$driver getInst] $arrival]
}
set target [mean_clock_arrival clk SS]
foreach iterm $sram_clocks {
  set box [$iterm getBBox]
  set sram_x [$box xMin]
  set sram_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set nearest ""
  foreach candidate $candidates {
    lassign $candidate net driver arrival
    lassign [$driver getLocation] x y
    set length [ord::dbu_to_microns [expr { abs($x - $sram_x) + abs($y - $sram_y) }]]
    if { $nearest == "" || $length < $nearest_length } {
      set nearest $net
      set nearest_length $length
    }
    if { $length > 120.0 } {
      continue
    }
    set estimate [expr { $arrival + 50.0 + 0.08 * $length + 0.0017 * $length * $length }]
    if { $best == "" || abs($estimate - $target) < $best_error } {
      set best $net
      set best_error [expr { abs($estimate - $target) }]
    }
  }
  if { $best == "" } {
    set best $nearest
  }
  $iterm connect $best
}
estimate_parasitics -placement
foreach iterm $sram_clocks {
  set box [$iterm getBBox]
  insert_buffer -buffer_cell $tree_buffer -buffer_name sram_clock -net_name sram_clock \
    -load_pins [get_pins [string map {\\ {}} [$iterm getName]]] \
    -location [microns [expr { [$box xMin] - 2000 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
estimate_parasitics -placement

# Long leaf wires
# Some synthesis clock gates enable ten registers spread over the whole pointer store, and
# their leaf nets reach sinks 90 um apart, which the router stretches to over 200 um with
# 120 ps edges. Sinks further than 40 um from their driver get a buffer for each group of
# them, placed in the group's middle.
proc clock_leaf_nets { net } {
  set found {}
  set registers 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst getFirstOutput]
    if { [regexp {^(BUF|ICG)} $master] && $output != "NULL" && [$output getNet] != "NULL" } {
      lappend found {*}[clock_leaf_nets [$output getNet]]
    } elseif { [regexp {^(SDF|DFF|DLL|DHL)} $master] } {
      set registers 1
    }
  }
  if { $registers } {
    lappend found $net
  }
  return $found
}
set reach 40000
set group_size 25000
set split 0
foreach net [clock_leaf_nets $root_net] {
  lassign [[$net getFirstOutput] getAvgXY] ok driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] ok x y
      if { abs($x - $driver_x) + abs($y - $driver_y) > $reach } {
        lappend far [list $iterm $x $y]
      }
    }
  }
  while { [llength $far] > 0 } {
    lassign [lindex $far 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if { abs($x - $seed_x) + abs($y - $seed_y) <= $group_size } {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set xs [lmap sink $group { lindex $sink 1 }]
    set ys [lmap sink $group { lindex $sink 2 }]
    set names [lmap sink $group { string map {\\ {}} [[lindex $sink 0] getName] }]
    insert_buffer -buffer_cell $tree_buffer -buffer_name clock_repeater -net_name clock_repeater \
      -load_pins [get_pins $names] \
      -location [microns [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] \
      [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
    incr split
  }
}
estimate_parasitics -placement

# Register clock after its gate
# Buffers on the gate's output bring reg_clk's mean arrival to clk's at SS, so that paths
# between the domains see no skew.
set gate_net [[$register_gate findITerm GCLK] getNet]
set chain 0
while { [mean_clock_arrival reg_clk SS] < [mean_clock_arrival clk SS] - 15.0 } {
  insert_buffer -net [$gate_net getName] -buffer_cell $tree_buffer \
    -buffer_name register_clock -net_name register_clock \
    -location [microns [expr { $pin_x - 2000 * ($chain + 2) }] $root_y]
  estimate_parasitics -placement
  incr chain
  if { $chain > 20 } {
    utl::error FLW 42 "reg_clk is still early after $chain buffers"
  }
}

# Clock edges
# A clock gate of the smallest size drives its leaf net and the repeaters on it with edges of
# up to 90 ps at TT, over the 60 ps that the specification allows at clock pins. Where a clock
# pin's edge at SS passes 80 ps, the cell that drives its net is sized up, gates and buffers
# alike, one step a round, all but the register clock gate.
set ladders [list]
foreach sizes {{ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} {BUFx4 BUFx8 BUFx12 BUFx16f}} {
  lappend ladders [lmap size $sizes { string map [list ICGx1 $size BUFx4 $size] \
    [expr { [string match ICG* $size] ? $::tech_clock_gate : [buffer_named BUFx4_*] }] }]
}
proc next_size { master } {
  foreach ladder $::ladders {
    set index [lsearch -exact $ladder $master]
    if { $index >= 0 && $index < [llength $ladder] - 1 } {
      return [lindex $ladder [expr { $index + 1 }]]
    }
  }
  return ""
}
set slew_limit 80.0
set resized 0
for { set round 0 } { $round < 4 } { incr round } {
  set drivers [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew <= $slew_limit } {
      continue
    }
    set output [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if { $output == "NULL" } {
      continue
    }
    set driver [$output getInst]
    dict set drivers [$driver getName] $driver
  }
  if { [dict size $drivers] == 0 } {
    break
  }
  set changed 0
  dict for {name driver} $drivers {
    set bigger [next_size [[$driver getMaster] getName]]
    # The register clock gate keeps its cell, by which the constraints find reg_clk.
    if { $bigger != "" && $driver != $register_gate } {
      $driver swapMaster [[ord::get_db] findMaster $bigger]
      incr changed
    }
  }
  incr resized $changed
  estimate_parasitics -placement
  if { $changed == 0 } {
    break
  }
}

# Early port registers
# The tree builder balances leaves only coarsely, and whole leaves of port registers, such as
# the disparity beat registers, came 70 ps ahead of the mean, against the specification's
# window of 5% of the period. A leaf whose port registers come more than 25 ps early gets a
# BUFx4 ahead of its driver, round by round, as long as its latest register stays 25 ps
# inside the window's far side.
set delay_buffer [buffer_named BUFx4_*]
set port_registers [port_registers]
set delayed 0
for { set round 0 } { $round < 4 } { incr round } {
  set latencies [::clock_arrival::latencies]
  set leaves [dict create]
  dict for {clock pins} $latencies {
    set times [dict create]
    dict for {pin corners} $pins {
      dict set times $pin [sta::time_sta_ui [dict get $corners SS]]
    }
    set values [dict values $times]
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    set window [expr { max(0.05 * [get_property [get_clocks $clock] period], 30.0) }]
    dict for {pin time} $times {
      if { ![dict exists $port_registers [get_full_name [$pin instance]]] } {
        continue
      }
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if { $driver == "NULL" } {
        continue
      }
      set key [[$driver getInst] getName]
      if { [dict exists $leaves $key] } {
        lassign [dict get $leaves $key] inst early late
        dict set leaves $key [list $inst [expr { min($early, $time) }] \
          [expr { max($late, $time) }] $mean $window]
      } else {
        dict set leaves $key [list [$driver getInst] $time $time $mean $window]
      }
    }
  }
  set changed 0
  dict for {key leaf} $leaves {
    lassign $leaf inst early late mean window
    if { $early > $mean - 25.0 || $late + 30.0 > $mean + $window - 25.0 } {
      continue
    }
    set input [$inst findITerm [expr { [string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A" }]]
    lassign [$input getAvgXY] ok x y
    insert_buffer -buffer_cell $delay_buffer -buffer_name clock_delay -net_name clock_delay_net \
      -load_pins [get_pins [string map {\\ {}} [$input getName]]] \
      -location [microns [expr { $x - 1000 }] $y]
    incr changed
  }
  incr delayed $changed
  estimate_parasitics -placement
  if { $changed == 0 } {
    break
  }
}

global_connect
detailed_placement
estimate_parasitics -placement

# Port budgets now count from the tree's mean arrivals
read_mode func
check_endpoints
write_clock_report $reports/cts_clock.rpt
set stream [open $reports/cts_clock.rpt a]
puts $stream "\nreg_clk delayed by $chain buffers after its gate"
puts $stream "$split repeaters on long leaf wires"
puts $stream "$resized clock drivers sized up for clock edges over $slew_limit ps at SS"
puts $stream "$delayed delay buffers ahead of early port-register leaves"
close $stream

# Electrical and setup repair in the func mode
# The margin is the specification's 5% of the period for this stage.
repair_design
set setup_margin [expr { 0.05 * [get_property [get_clocks clk] period] }]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Hold repair at both corners, in the func mode and then the shift mode
# Only the RVT delay cells are freed, since they give the most delay and leave the SLVT
# share alone.
set hold_cells [lsearch -all -inline $::tech_hold_cells *_R]
unset_dont_use $hold_cells
set stream [open $reports/cts_hold.rpt w]
foreach mode {func shift} {
  read_mode $mode
  set before [llength [$block getInsts]]
  repair_timing -hold -hold_margin 10 -setup_margin $setup_margin
  puts $stream [format "%-5s %5d cells added" $mode [expr { [llength [$block getInsts]] - $before }]]
}
close $stream
set_dont_use $hold_cells
read_mode func

# Legal placement
# No optimize_mirroring here: after the tree it mirrored one cell in some runs and not in
# others, from the same database, and global route then took a different route each way.
global_connect
detailed_placement
check_placement -verbose
check_keepout

check_endpoints
check_supplies
check_macros
write_stage $::env(RESULTS)/5_2_cts.odb

# Reports
estimate_parasitics -placement
report_cells $reports/cts_cells.rpt
write_mode_slack $reports/cts_repair_timing.rpt
report_checks -path_delay max -group_path_count 12 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 1 > $reports/cts_paths.rpt
