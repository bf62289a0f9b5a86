# Post-route timing ECO of stixel: edits on extracted wires, one corner a session
#
# The route stage repairs on global-route estimates. Extracted wires move some short paths and
# some edges, and sign-off times those. This stage reads the routed block's OpenRCX
# extraction, makes its edits at one corner, legalizes only the new and resized cells, and
# takes the wires off every net that it touched. eco_route.tcl then routes those nets alone,
# and eco_merge.tcl brings their wires back. With nothing to change it writes the database
# unchanged.
#
# ECO_CORNER names the one corner that the session loads. With both corners loaded, the
# timer gives the FF view of the register clock (a clock generated behind a gate) the SS
# delays ahead of its gate, and the FF hold figures of the AXI4-Lite outputs came out 30 to
# 60 ps worse than any single-corner timing of the same database. Sign-off times one corner
# a session, so the ECO does too: the SS session first, which keeps SS setup in view, then
# the FF session on its result. Both read the routed block's SPEF, since the nets that the SS
# session touched are not routed yet. ECO_INPUT and ECO_OUTPUT name the databases under
# RESULTS, ECO_NETS the list of touched nets that the session adds to, and ECO_REPORT the
# report under the reports folder. ECO_DEF, where set, names a DEF copy of the output for
# the routing session.
#
# The SS session also moves port registers that sit outside the specification's port skew
# window (5% of the period from the mean clock arrival) onto a nearby leaf of the same
# clock-gate domain whose arrival lies inside it, or sizes up the clock cells ahead of them,
# gives slow register clock pins a buffer of their own, and buffers input ports that meet
# logic directly. Both sessions repair signal edges and hold at their corner.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/net_names.tcl

set corner $::env(ECO_CORNER)
if { $corner ni {SS FF} } {
  utl::error FLW 60 "ECO_CORNER is $corner, not SS or FF"
}

source $::env(FLOW_DIR)/corner.tcl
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
  # The specification allows 60 ps at TT. Where a register clock pin's SS edge passes 68 ps,
  # the slow pins of its net get a buffer of their own at their middle. In run 007 these were
  # pointer staging registers on leaves of BUFx12 with up to 150 um of wire, which no larger
  # driver mends. Their edges are wire-bound, so TT comes close to SS (178 ps at SS against
  # 167 ps at TT), and each of the 13 pins over 60 ps at TT was over 71 ps at SS.
  set slow [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if { [get_property $pin slew_max] > 68.0 } {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend slow [[$iterm getNet] getName] [list $iterm $pin]
    }
  }
  set clock_buffer [lindex $::tech_clock_buffers 0]
  set index 0
  dict for {name sinks} $slow {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach sink $sinks {
      lassign $sink iterm pin
      lassign [$iterm getAvgXY] ok x y
      incr sum_x $x
      incr sum_y $y
      lappend pins $pin
    }
    set x [ord::dbu_to_microns [expr { $sum_x / [llength $sinks] }]]
    set y [ord::dbu_to_microns [expr { $sum_y / [llength $sinks] }]]
    incr index
    insert_buffer -buffer_cell $clock_buffer -net $name -load_pins $pins -location [list $x $y] \
      -buffer_name eco_clock_$index -net_name eco_clock_net_$index
    set new_net [[lindex $sinks 0 0] getNet]
    $new_net setSigType CLOCK
    lappend sized [format "%-40s %s at (%.1f, %.1f) for %d pins of %s" \
      [[[$new_net getFirstOutput] getInst] getName] $clock_buffer $x $y [llength $sinks] $name]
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
  puts $stream \
    "\n[llength $sized] clock cells sized up or added for late port registers or slow edges"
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

# Port buffers
# Sign-off wants a buffer between each input port and its logic. The place stage takes
# reg_phase's buffer away, since repair sized it up to reach the register clock gate's first
# place and the gating check (review item R4) lost 190 ps by it. Now that the gate stands at
# its pin, a buffer of the flow's port size goes in beside the port and is kept from resizing.
if { $corner == "SS" } {
  set port_buffer [lindex $::tech_min_buffer 0]
  set buffered {}
  set port_buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set direct 0
    foreach iterm [$net getITerms] {
      if { ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
        set direct 1
      }
    }
    if { !$direct } {
      continue
    }
    set box [$bterm getBBox]
    set name [$bterm getName]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
      -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
      -buffer_name eco_port_buffer_$name -net_name eco_port_net_$name
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    global_connect
    $buffer setDoNotTouch 1
    lappend port_buffers $buffer
    lappend buffered "$name ([$buffer getName])"
  }
  puts $stream "\n[llength $buffered] input ports buffered: $buffered"
}

# Signal edges
# Sign-off allows 320 ps at every pin and corner. Pins past 300 ps on extracted wires get a
# stronger driver: a buffer or inverter two sizes up in its own flavour, any other cell one
# size up, or, behind a cell at its largest, a port or a macro, a buffer beside the driver
# that takes over the whole net.
proc drive_strength { master } {
  if { ![regexp {^(.+)x(\d+)(p(\d+))?(f?)_ASAP7_75t_(R|L|SL)$} $master -> base whole - \
    fraction fast flavour] } {
    return ""
  }
  if { $fraction eq "" } {
    set fraction 0
  }
  return [list $base $flavour [expr { $whole + $fraction / 100.0 + ($fast eq "f" ? 0.5 : 0.0) }]]
}
proc larger_master { master steps } {
  set strength [drive_strength $master]
  if { $strength eq "" } {
    return ""
  }
  lassign $strength base flavour drive
  set ladder {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      set other [drive_strength $name]
      if { $other ne "" && [lindex $other 0] eq $base && [lindex $other 1] eq $flavour \
        && [lindex $other 2] > $drive && $name ni $::tech_dont_use } {
        lappend ladder [list [lindex $other 2] $name]
      }
    }
  }
  set ladder [lsort -real -index 0 $ladder]
  if { [llength $ladder] == 0 } {
    return ""
  }
  return [lindex $ladder [expr { min($steps, [llength $ladder]) - 1 }] 1]
}
set_max_transition 300 [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators -digits 1
set log [utl::teeStringEnd]
set slow_nets [dict create]
foreach {line name slew} [regexp -all -line -inline \
  {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $log] {
  if { [regexp {^(.*)/([^/]+)$} $name -> inst_name term_name] } {
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if { $inst == "NULL" } {
      utl::error FLW 62 "slew report names $name, which the database lacks"
    }
    set net [[$inst findITerm $term_name] getNet]
  } else {
    set net [[$block findBTerm $name] getNet]
  }
  if { ![dict exists $slow_nets [$net getName]] } {
    dict set slow_nets [$net getName] [list $net $name $slew]
  }
}
set edge_changes {}
set index 0
dict for {net_name row} $slow_nets {
  lassign $row net pin slew
  set driver [$net getFirstOutput]
  set to ""
  if { $driver != "NULL" && ![[[$driver getInst] getMaster] isBlock] \
    && ![[$driver getInst] isDoNotTouch] } {
    set from [[[$driver getInst] getMaster] getName]
    set to [larger_master $from [expr { [regexp {^(BUF|INV)} $from] ? 2 : 1 }]]
  }
  if { $to ne "" } {
    [$driver getInst] swapMaster [[ord::get_db] findMaster $to]
    lappend edge_changes [format "%-28s %s -> %s  (%s at %.1f ps)" [[$driver getInst] getName] \
      $from $to $pin $slew]
  } else {
    if { $driver != "NULL" } {
      lassign [$driver getAvgXY] ok x y
    } else {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
    incr index
    set buffer eco_edge_buffer_${corner}_$index
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net_name \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer \
      -net_name eco_edge_net_${corner}_$index
    lappend edge_changes [format \
      "%-28s BUFx4_ASAP7_75t_L after the driver of %s  (%s at %.1f ps)" $buffer $net_name \
      $pin $slew]
  }
}
puts $stream \
  "\n[llength $edge_changes] drivers sized up or buffered for edges past 300 ps at $corner"
if { [llength $edge_changes] > 0 } {
  puts $stream [join $edge_changes \n]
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

# The port buffers are kept from repair only. Legalization, which skips cells marked so, may
# move them.
if { [info exists port_buffers] } {
  foreach buffer $port_buffers {
    $buffer setDoNotTouch 0
  }
}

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

# Wires on the changed cells
# A new, moved or wider cell can come to lie under another net's M1 wire or M1 via. The
# routing session holds that wire as fixed, and the router does not check fixed shapes
# against each other, so it would stay a short. An M2 wire held across a new cell's pins
# can leave them no access (run 007: a new clock buffer's output shorted on M2 through 60
# router passes). Nets with M1 or M2 shapes on a changed cell therefore lose their wires
# too. Footprints are widened by 50 nm for spacing, and binned by 10 um so that each wire
# shape meets only the cells near it.
proc touch_nets_over { insts } {
  set block [ord::get_db_block]
  set bin [expr { 10 * [$block getDefUnits] }]
  set margin [expr { [$block getDefUnits] / 20 }]
  set grid [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x1 [expr { [$box xMin] - $margin }]
    set x2 [expr { [$box xMax] + $margin }]
    for { set gx [expr { $x1 / $bin }] } { $gx <= $x2 / $bin } { incr gx } {
      for { set gy [expr { [$box yMin] / $bin }] } { $gy <= [$box yMax] / $bin } { incr gy } {
        dict lappend grid $gx,$gy [list $x1 [$box yMin] $x2 [$box yMax]]
      }
    }
  }
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set count 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire == "NULL" || [$net isSpecial] || [dict exists $::touched [$net getName]] } {
      continue
    }
    set hit 0
    $path_itr begin $wire
    while { !$hit && [$path_itr getNextPath $path] } {
      while { !$hit && [$path_itr getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" || [[$via getBottomLayer] getName] ni {M1 M2} } {
            continue
          }
        } elseif { [[$path_shape cget -layer] getName] ni {M1 M2} } {
          continue
        }
        set boxes {}
        for { set gx [expr { [$shape xMin] / $bin }] } { $gx <= [$shape xMax] / $bin } { incr gx } {
          for { set gy [expr { [$shape yMin] / $bin }] } { $gy <= [$shape yMax] / $bin } \
            { incr gy } {
            if { [dict exists $grid $gx,$gy] } {
              lappend boxes {*}[dict get $grid $gx,$gy]
            }
          }
        }
        foreach box $boxes {
          lassign $box x1 y1 x2 y2
          if { [$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 \
            && [$shape yMax] > $y1 } {
            set hit 1
            break
          }
        }
      }
    }
    if { $hit } {
      touch $net
      incr count
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $path_itr
  return $count
}
if { [llength $added] + [llength $resized] > 0 } {
  puts $stream "[touch_nets_over [concat $added $resized]] nets with M1 or M2 on the changed cells"
}

# The touched nets lose their wires, and eco_route.tcl routes them with every other wire
# held. The list of touched nets takes in the earlier session's.
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set names [dict keys $touched]
if { [info exists ::env(ECO_NETS_IN)] } {
  set list_stream [open $results/$::env(ECO_NETS_IN)]
  foreach name [split [string trim [read $list_stream]] \n] {
    if { $name ne "" && [$block findNet $name] != "NULL" } {
      lappend names $name
    }
  }
  close $list_stream
}
set names [lsort -unique $names]
set list_stream [open $results/$::env(ECO_NETS) w]
puts -nonewline $list_stream [join $names \n]
close $list_stream
puts $stream "[dict size $touched] nets touched here, [llength $names] to route in all"

check_keepout
check_endpoints
check_supplies
check_macros
write_stage $results/$::env(ECO_OUTPUT)
if { [info exists ::env(ECO_DEF)] } {
  write_def $results/$::env(ECO_DEF)
}

# The touched nets keep their extracted parasitics of before here, and new nets have none,
# so this table is an estimate. The finishing stage times the routed result.
put_rows $stream "\nSlack after the edits at $corner, before routing (ps)" [slack_rows]
close $stream
