# Post-route timing ECO of stixel: port-register clock leaves and hold repair on extracted
# wires, one corner a session
#
# The route stage repairs hold on global-route estimates. Extracted wires move some short
# paths, and sign-off times those. This stage reads the routed block's OpenRCX extraction and
# repairs hold in the func and shift modes, legalizes only the new cells, and routes the nets
# that it touched. With nothing to change it writes the database unchanged.
#
# ECO_CORNER names the one corner that the session loads. With both corners loaded, the
# timer gives the FF view of the register clock (a clock generated behind a gate) the SS
# delays ahead of its gate, and the FF hold figures of the AXI4-Lite outputs came out 30 to
# 60 ps worse than any single-corner timing of the same database. Sign-off times one corner
# a session, so the ECO does too: the SS session first, which keeps SS setup in view, then
# the FF session. ECO_INPUT and ECO_OUTPUT name the databases under RESULTS, ECO_REPORT the
# report under the reports folder.
#
# The SS session also moves port registers that sit outside the specification's port skew
# window (5% of the period from the mean clock arrival) onto a nearby leaf of the same
# clock-gate domain whose arrival lies inside it, or sizes up the clock cells ahead of them,
# and sizes up clock drivers whose edges at the register clock pins are slow.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/net_names.tcl

set corner $::env(ECO_CORNER)
if { $corner ni {SS FF} } {
  utl::error FLW 60 "ECO_CORNER is $corner, not SS or FF"
}

# read_corners with one corner
proc read_corner { corner } {
  source $::env(TECH_TCL)
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  suppress_message STA 1111
  suppress_message STA 1140
  read_lef $::tech_lef
  foreach lef [concat $::tech_cell_lefs $::tech_macro_lefs] {
    read_lef $lef
  }
  define_corners $corner
  foreach lib $::tech_libs($corner) {
    read_liberty -corner $corner [timer_view $lib]
  }
}
read_corner $corner

set results $::env(RESULTS)
read_db $results/$::env(ECO_INPUT)
rename_nets_apart
set ::clock_tree_built 1
read_mode func
check_endpoints
set_dont_use $::tech_dont_use
set_routing_layers -signal $::tech_min_routing_layer-$::tech_max_routing_layer \
  -clock $::tech_min_clock_routing_layer-$::tech_max_routing_layer
set reports $::env(FLOW_BUILD)/reports
set block [ord::get_db_block]
set period [get_property [get_clocks clk] period]

# Extracted wires, from the extraction session's SPEF (ECO_SPEF under RESULTS)
read_spef -corner $corner $results/$::env(ECO_SPEF)

# Worst slack of each mode at this corner
proc slack_rows { } {
  set rows {}
  foreach mode {func shift} {
    read_mode $mode
    lappend rows [list $mode $::corner [sta::worst_slack -max -scene $::corner] \
      [sta::worst_slack -min -scene $::corner]]
  }
  read_mode func
  return $rows
}
proc put_rows { stream title rows } {
  puts $stream $title
  puts $stream [format "%-6s %-6s %9s %9s" mode corner setup hold]
  foreach row $rows {
    puts $stream [format "%-6s %-6s %+9.1f %+9.1f" {*}$row]
  }
}
set before [slack_rows]
set stream [open $reports/$::env(ECO_REPORT) w]
put_rows $stream "Extracted slack before the ECO at $corner (ps)" $before

set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
set touched [dict create]
proc touch { net } {
  if { $net != "NULL" && ![$net isSpecial] } {
    dict set ::touched [$net getName] $net
  }
}

# Port registers outside the skew window
# The tree stage delays early leaves, but registers come late behind a long-leaf repeater or a
# small clock gate (run 007: trace-back registers at +57 ps against 56.1, on global-route and
# on placement estimates). A port register outside the window less a margin of 5 ps moves to
# the nearest leaf net within 30 um that hangs behind the same clock gate (or none) and whose
# sinks all lie 15 ps inside the window; a buffer left with no load is removed. Where no such
# leaf exists, the clock gate of its domain is sized up one step a round, or, with the gate at
# its largest, the smallest buffer between gate and register, for up to four rounds. The
# register clock gate keeps its cell, by which the constraints find reg_clk.
proc clock_domain { net } {
  # The first driver up the tree that is not a buffer, or the port
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return port
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 61 "clock tree deeper than 64 buffers at [$net getName]"
}

# SS arrival at every clk sink, and their mean
proc clock_times { } {
  set times [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    dict set times $pin [sta::time_sta_ui [dict get $corners SS]]
  }
  set values [dict values $times]
  return [list $times [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]]
}

# One size up the clock gate or clock buffer ladder, or nothing
proc next_size { master } {
  foreach ladder {{ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} {BUFx4 BUFx8 BUFx12 BUFx16f}} {
    if { [regexp {^([A-Za-z0-9]+)(_ASAP7_.*)$} $master -> base suffix] } {
      set index [lsearch -exact $ladder $base]
      if { $index >= 0 && $index < [llength $ladder] - 1 } {
        return [lindex $ladder [expr { $index + 1 }]]$suffix
      }
    }
  }
  return ""
}

set moved {}
set sized {}
if { $corner == "SS" } {
  set port_registers [port_registers]
  set window [expr { max(0.05 * $period, 30.0) }]
  lassign [clock_times] times mean

  # Leaf nets: arrival spread and domain
  set leaves [dict create]
  dict for {pin time} $times {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set name [$net getName]
    if { [dict exists $leaves $name] } {
      lassign [dict get $leaves $name] net early late
      dict set leaves $name [list $net [expr { min($early, $time) }] [expr { max($late, $time) }]]
    } else {
      dict set leaves $name [list $net $time $time]
    }
  }
  dict for {pin time} $times {
    set register [get_full_name [$pin instance]]
    if { ![dict exists $port_registers $register] || abs($time - $mean) <= $window - 5.0 } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set domain [clock_domain $net]
    lassign [$iterm getAvgXY] ok x y
    set best ""
    set best_distance [expr { 30.0 * [$block getDefUnits] }]
    dict for {name leaf} $leaves {
      lassign $leaf candidate early late
      if { $candidate == $net || $early < $mean - $window + 15.0 \
        || $late > $mean + $window - 15.0 } {
        continue
      }
      set driver [$candidate getFirstOutput]
      if { $driver == "NULL" } {
        continue
      }
      lassign [$driver getAvgXY] ok dx dy
      set distance [expr { abs($dx - $x) + abs($dy - $y) }]
      if { $distance < $best_distance && [clock_domain $candidate] == $domain } {
        set best $candidate
        set best_distance $distance
      }
    }
    if { $best == "" } {
      puts $stream [format "port register %s at %+.1f ps: no leaf of its domain in reach" \
        $register [expr { $time - $mean }]]
      continue
    }
    touch $net
    touch $best
    $iterm disconnect
    $iterm connect $best
    lappend moved [format "%-44s %+7.1f ps  %s -> %s (%.1f ps to %.1f ps)" $register \
      [expr { $time - $mean }] [$net getName] [$best getName] \
      [expr { [lindex [dict get $leaves [$best getName]] 1] - $mean }] \
      [expr { [lindex [dict get $leaves [$best getName]] 2] - $mean }]]

    # A buffer left with no load goes, and its input net is routed again
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && [llength [$net getITerms]] == 1 \
      && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      set buffer [$driver getInst]
      set input [[$buffer findITerm A] getNet]
      touch $input
      dict unset touched [$net getName]
      foreach buffer_iterm [$buffer getITerms] {
        $buffer_iterm disconnect
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  puts $stream "\n[llength $moved] port registers moved to another leaf"
  if { [llength $moved] > 0 } {
    puts $stream [join $moved \n]
  }

  set register_gate [register_clock_gate]
  for { set round 0 } { $round < 4 } { incr round } {
    lassign [clock_times] times mean
    set late {}
    dict for {pin time} $times {
      if { [dict exists $port_registers [get_full_name [$pin instance]]] \
        && abs($time - $mean) > $window - 5.0 } {
        lappend late $pin $time
      }
    }
    set changed {}
    foreach {pin time} $late {
      if { $time < $mean } {
        continue
      }
      # The cells from the leaf driver up to the domain's gate
      set path {}
      set net [[sta::sta_to_db_pin $pin] getNet]
      while { [set driver [$net getFirstOutput]] != "NULL" } {
        set inst [$driver getInst]
        lappend path $inst
        if { ![string match BUF* [[$inst getMaster] getName]] } {
          break
        }
        set net [[$inst findITerm A] getNet]
      }
      set choice ""
      set gate [lindex $path end]
      if { $gate != "" && [string match ICG* [[$gate getMaster] getName]] \
        && $gate != $register_gate && [next_size [[$gate getMaster] getName]] != "" } {
        set choice $gate
      } else {
        foreach inst $path {
          if { [string match BUF* [[$inst getMaster] getName]] \
            && [next_size [[$inst getMaster] getName]] != "" } {
            set choice $inst
            break
          }
        }
      }
      if { $choice == "" || [dict exists $changed [$choice getName]] } {
        continue
      }
      set from [[$choice getMaster] getName]
      set to [next_size $from]
      $choice swapMaster [[ord::get_db] findMaster $to]
      dict set changed [$choice getName] 1
      lappend sized [format "round %d  %-40s %s -> %s  (%s at %+.1f ps)" $round [$choice getName] \
        $from $to [get_full_name [$pin instance]] [expr { $time - $mean }]]
    }
    if { [dict size $changed] == 0 } {
      break
    }
  }

  # Clock edges on extracted wires
  # As in the tree stage: where a register clock pin's SS edge passes 80 ps (the
  # specification allows 60 ps at TT), the cell that drives its net is sized up one step a
  # round, all but the register clock gate.
  for { set round 0 } { $round < 3 } { incr round } {
    set drivers [dict create]
    foreach pin [sta::all_registers -clock_pins] {
      if { [get_property $pin slew_max] <= 80.0 } {
        continue
      }
      set output [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if { $output != "NULL" } {
        dict set drivers [[$output getInst] getName] [list [$output getInst] \
          [get_property $pin slew_max] [get_full_name $pin]]
      }
    }
    set changed 0
    dict for {name row} $drivers {
      lassign $row driver slew pin
      set from [[$driver getMaster] getName]
      set to [next_size $from]
      if { $to != "" && $driver != $register_gate } {
        $driver swapMaster [[ord::get_db] findMaster $to]
        lappend sized [format "round %d  %-40s %s -> %s  (%s edge %.1f ps)" $round $name $from \
          $to $pin $slew]
        incr changed
      }
    }
    if { $changed == 0 } {
      break
    }
  }

  lassign [clock_times] times mean
  set outside 0
  set worst 0.0
  dict for {pin time} $times {
    if { [dict exists $port_registers [get_full_name [$pin instance]]] } {
      if { abs($time - $mean) > abs($worst) } {
        set worst [expr { $time - $mean }]
      }
      if { abs($time - $mean) > $window } {
        incr outside
      }
    }
  }
  puts $stream "\n[llength $sized] clock cells sized up for late port registers or slow edges"
  if { [llength $sized] > 0 } {
    puts $stream [join $sized \n]
  }
  puts $stream [format \
    "port registers: worst %+.1f ps from the mean, %d outside the %.1f ps window" \
    $worst $outside $window]
  set edge 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set edge [expr { max($edge, [get_property $pin slew_max]) }]
  }
  puts $stream [format "slowest register clock edge at SS: %.1f ps" $edge]
}

# Hold repair
# The margin keeps 5 ps over the extracted figure, since sign-off's extraction reads the
# same rules. Setup keeps no margin here: repair must not cost setup at all.
set hold_margin 5.0
set worst_hold [tcl::mathfunc::min {*}[lmap row [slack_rows] { lindex $row 3 }]]
if { $worst_hold < $hold_margin } {
  set hold_cells [lsearch -all -inline $::tech_hold_cells *_R]
  unset_dont_use $hold_cells
  foreach mode {func shift} {
    read_mode $mode
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0
  }
  set_dont_use $hold_cells
  read_mode func
} else {
  puts $stream "\nno hold repair needed"
}
set added {}
set resized {}
foreach inst [$block getInsts] {
  if { ![dict exists $old_insts [$inst getName]] } {
    lappend added $inst
  } elseif { [dict get $old_insts [$inst getName]] != [[$inst getMaster] getName] } {
    lappend resized $inst
  }
}
puts $stream "\n[llength $added] cells added and [llength $resized] resized in all"

# Only the new and resized cells move: the rest stay locked through legalization.
if { [llength $added] + [llength $resized] > 0 } {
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
  foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
check_placement -verbose

# The touched nets lose their wires and are routed again
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set report_base $reports/[file rootname $::env(ECO_REPORT)]
global_route -end_incremental -congestion_report_file ${report_base}_overflow.rpt
set drc_report ${report_base}_drc.rpt
file delete $drc_report
if { [dict size $touched] > 0 } {
  detailed_route -output_drc $drc_report -verbose 1
}
puts $stream "[dict size $touched] nets routed again"

check_placement -verbose
check_keepout
check_endpoints
check_supplies
check_macros
write_stage $results/$::env(ECO_OUTPUT)

# Router results and slack after the ECO
set markers 0
if { [file exists $drc_report] } {
  set drc [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
puts $stream "router violations $markers\n"
# The database is written: an extraction now can't move its wires.
if { [dict size $touched] > 0 } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef [file rootname $results/$::env(ECO_OUTPUT)]_after.spef
  write_spef $spef
  read_spef -corner $corner $spef
}
put_rows $stream "Extracted slack after the ECO at $corner (ps)" [slack_rows]
close $stream
