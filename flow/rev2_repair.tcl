# Timing repair rounds of the revision 2 patch, one corner a session
#
# This is the post-route ECO stage of release 1.0 as run 021 left it, for the patched block:
# setup by the stage's own sizing (repair_timing stopped on signal 11 on a merged database),
# paths read into names before any edit (a found path is freed by the timer's next update),
# every net whose wire, pins or pin places changed routed again (a net lost its wires in run
# 020 with no edit naming it), and the SS-critical nets kept from the FF session's hold cells
# (new wires add coupling to them). The SS session reads the round's OpenRCX extraction,
# edits at one corner and legalizes only the new and resized cells. eco_route.tcl then routes
# the touched nets alone, and eco_merge.tcl brings their wires back.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/rev2_wires.tcl
source $::env(FLOW_DIR)/net_names.tcl

set corner $::env(ECO_CORNER)
if { $corner ni {SS FF} } {
  utl::error FLW 60 "ECO_CORNER is $corner, not SS or FF"
}

# Inserted buffers take this prefix, so that a later ECO on the result names its own apart
set ::name_prefix [expr { [info exists ::env(ECO_PREFIX)] ? "$::env(ECO_PREFIX)_eco" : "eco" }]

# The round's number (1 unless ECO_ROUND gives it) and whether it is the last (ECO_LAST_ROUND)
set eco_round [expr { [info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1 }]
set last_round [expr { [info exists ::env(ECO_LAST_ROUND)] && $::env(ECO_LAST_ROUND) }]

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

# Net signatures
# A net's wires stay valid only while its pins stay where they were. Repair tries edits and
# takes some back, and legalization may move a cell that was not locked: in run 020 a trial
# on the scan input scan_in[4] left the port's net without its wires and off the list of
# touched nets, and routing stopped on it (FLW-0094). Each net's wire, pins and pin places are
# therefore recorded as the session starts, and every net whose record differs at its end is
# touched as well.
proc net_signatures { } {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins [list [expr { [$net getWire] != "NULL" }]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
        [$inst getOrient] [[$inst getMaster] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set start_signatures [net_signatures]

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
    # A clock gate or buffer whose own load makes the edge slow is sized up instead. A BUFx4
    # put behind a gate copy of 26 registers was slow again in the next round, and three
    # rounds chained three of them (run 020).
    set net [[lindex $sinks 0 0] getNet]
    set driver [[$net getFirstOutput] getInst]
    set bigger [next_size [[$driver getMaster] getName]]
    if { $bigger != "" && [regexp {^(ICG|BUF)} [[$driver getMaster] getName]] \
      && $driver != [register_clock_gate] } {
      touch $net
      $driver swapMaster [[ord::get_db] findMaster $bigger]
      lappend sized [format "%-40s %s for %d slow pins of %s" [$driver getName] $bigger \
        [llength $sinks] $name]
      continue
    }
    # The last round adds no clock buffer. The FF session after it would read hold through the
    # new clock net with no extracted wire: in run 024 a buffer added in the last round moved six
    # registers' clock later, the FF session saw +5.4 ps of hold, and the routed block missed
    # hold by 7.6 ps on two of their scan inputs.
    if { $last_round } {
      puts $stream [format "last round: %d slow pins of %s left, %s at its largest size" \
        [llength $sinks] $name [$driver getName]]
      continue
    }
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
      -buffer_name ${::name_prefix}_clock_$index -net_name ${::name_prefix}_clock_net_$index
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

    # A bus bit's brackets would enter the new names, which the SPEF then escapes and sign-off
    # cannot match to the layout (disp_tuser[0] in release 2.1's run 024)
    set label [regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
      -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
      -buffer_name ${::name_prefix}_port_buffer_$label -net_name ${::name_prefix}_port_net_$label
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
set slow_pins [dict create]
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
  if { [info exists inst_name] && [[$inst findITerm $term_name] isInputSignal] } {
    dict lappend slow_pins [$net getName] [$inst findITerm $term_name]
  }
  unset -nocomplain inst_name
}
set edge_changes {}
set index 0
dict for {net_name row} $slow_nets {
  lassign $row net pin slew
  set driver [$net getFirstOutput]
  # An edge buffer that an earlier round of this ECO added and whose net is still slow is bound
  # by its wire, which a larger buffer does not mend: in run 024 one drove 177 um of scan wire
  # to a single far pin, went from BUFx5 to BUFx8 in the last round at 373 ps, and read 385 ps
  # at sign-off. Its slow pins get a buffer of their own halfway along the wire.
  if { $eco_round > 1 && $driver != "NULL" && [dict exists $slow_pins $net_name] \
    && [string match ${::name_prefix}_edge_buffer_* [[$driver getInst] getName]] } {
    set far [dict get $slow_pins $net_name]
    lassign [$driver getAvgXY] ok dx dy
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      lassign [$iterm getAvgXY] ok x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr { ($dx + $sum_x / [llength $far]) / 2 }]
    set y [expr { ($dy + $sum_y / [llength $far]) / 2 }]
    incr index
    set buffer ${::name_prefix}_edge_buffer_${corner}_$index
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net_name \
      -load_pins [lmap iterm $far { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer \
      -net_name ${::name_prefix}_edge_net_${corner}_$index
    lappend edge_changes [format \
      "%-28s BUFx4_ASAP7_75t_L halfway to %d slow pins of %s, driven by edge buffer %s  (%s at %.1f ps)" \
      $buffer [llength $far] $net_name [[$driver getInst] getName] $pin $slew]
    continue
  }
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
    set buffer ${::name_prefix}_edge_buffer_${corner}_$index
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net_name \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer \
      -net_name ${::name_prefix}_edge_net_${corner}_$index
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

# Setup repair at SS
# Each round's hold cells and rerouted clock nets move SS setup by a few picoseconds: in run
# 020 the worst path (the trace-back's read_bin to pointer) went from +1.9 to -2.1 and -3.6
# ps over two rounds, its launch clock 5.5 ps later and its logic unchanged, since the FF
# session that adds the hold cells does not see SS. The SS session therefore sizes cells on
# paths under a 10 ps margin, which leaves room for the FF session and the routing that
# follow. Only cell sizes and threshold flavours change: a new net here would have no
# parasitics, and a resized cell's nets keep their extracted ones. repair_timing is not used
# for it: on a merged database its first resize stopped the session (signal 11 in the global
# router's callback, run 021), so each path's cells are tried here one master at a time,
# and a change is kept only if the endpoint gains and no load pin on the cell's nets falls
# below the margin or loses setup where it was below.
proc setup_masters { master } {
  # The faster flavours of the same cell, then larger drives of each flavour
  if { ![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base flavour] } {
    return {}
  }
  set flavours [lrange {R L SL} [lsearch {R L SL} $flavour] end]
  set masters {}
  foreach other [lrange $flavours 1 end] {
    lappend masters ${base}_ASAP7_75t_$other
  }
  foreach other $flavours {
    set larger [larger_master ${base}_ASAP7_75t_$other 1]
    if { $larger ne "" } {
      lappend masters $larger
    }
  }
  set usable {}
  foreach candidate $masters {
    if { $candidate ni $::tech_dont_use && [[ord::get_db] findMaster $candidate] != "NULL" } {
      lappend usable $candidate
    }
  }
  return $usable
}
proc setup_watched_pins { inst } {
  set pins [dict create]
  foreach pin [get_pins -of_objects $inst] {
    set net [$pin net]
    if { $net == "NULL" } {
      continue
    }
    foreach other [get_pins -quiet -of_objects $net] {
      if { [$other is_load] } {
        dict set pins [get_full_name $other] [get_property $other slack_max]
      }
    }
  }
  return $pins
}
proc setup_fits { before margin } {
  dict for {name slack} $before {
    set new [get_property [sta::find_pin $name] slack_max]
    if { $new < min($slack, $margin) - 1e-3 } {
      return 0
    }
  }
  return 1
}
proc endpoint_slack { name } {
  set pin [sta::find_pin $name]
  if { $pin == "NULL" } {
    set pin [get_ports $name]
  }
  return [get_property $pin slack_max]
}
proc size_for_setup { margin passes } {
  set changes {}
  for { set pass 0 } { $pass < $passes } { incr pass } {
    # A path found before a cell changes is freed by the timer's next update, so each path
    # is read into names first.
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 20 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
      set drivers {}
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if { [$pin is_driver] && ![$pin is_top_level_port] } {
          lappend drivers [get_full_name [$pin instance]]
        }
      }
      lappend paths [list [get_full_name [get_property $path_end endpoint]] $drivers]
    }
    set gained 0
    foreach path $paths {
      lassign $path endpoint_name drivers
      foreach inst_name $drivers {
        set inst [sta::find_instance $inst_name]
        set db_inst [sta::sta_to_db_inst $inst]
        set master [[$db_inst getMaster] getName]
        # Registers, latches, clock gates, macros and cells kept from repair stay
        if { [$db_inst isDoNotTouch] || [[$db_inst getMaster] isBlock] \
          || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] } {
          continue
        }
        set slack [endpoint_slack $endpoint_name]
        if { $slack >= $margin } {
          break
        }
        set before [setup_watched_pins $inst]
        set best $master
        set best_slack $slack
        foreach trial [setup_masters $master] {
          replace_cell $inst $trial
          set new_slack [endpoint_slack $endpoint_name]
          if { $new_slack > $best_slack + 0.2 && [setup_fits $before $margin] } {
            set best $trial
            set best_slack $new_slack
          }
        }
        replace_cell $inst $best
        if { $best != $master } {
          incr gained
          lappend changes [format "%-36s %s -> %s  (%s %+.1f -> %+.1f ps)" [get_full_name $inst] \
            $master $best $endpoint_name $slack $best_slack]
        }
      }
    }
    if { $gained == 0 } {
      break
    }
  }
  return $changes
}
set setup_margin 15.0
if { $corner == "SS" } {
  set worst_setup [sta::worst_slack -max -scene $corner]
  if { $worst_setup < $setup_margin } {
    set setup_changes [size_for_setup $setup_margin 10]
    # After trial swaps the timer's running worst slack can be stale (it read -574.7 ps where
    # every path report gave +13.1), so the constraints are read again before it is taken.
    read_mode func
    puts $stream [format "\nsetup repair by sizing: worst setup %+.1f -> %+.1f ps at SS, %d cells" \
      $worst_setup [sta::worst_slack -max -scene $corner] [llength $setup_changes]]
    if { [llength $setup_changes] > 0 } {
      puts $stream [join $setup_changes \n]
    }
  } else {
    puts $stream [format "\nno setup repair needed (worst setup %+.1f ps at SS)" $worst_setup]
  }
}

# Nets of the SS paths under 30 ps
# The FF session's hold cells do not see SS. The SS session lists the nets of its paths
# under 30 ps, and the FF session keeps its hold cells off them, so that no hold cell splits
# an SS-critical net. It does not keep the new cells' wires away: in run 021 a 17-load
# buffer net on the trace-back's pointer paths, kept off and not routed again, gained 3.3 fF
# of coupling to the second round's new wires, and SS setup fell from +20.0 to +4.0 ps,
# which the next round's SS session won back.
if { $corner == "SS" } {
  set critical [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 \
    -endpoint_path_count 1 -slack_max 30.0] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      # An output port ends the revision 2 result paths, and has no instance pin
      if { [$pin is_top_level_port] } {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
        dict set critical [$net getName] 1
      }
    }
  }
  set critical_stream [open $results/[file rootname $::env(ECO_NETS)].critical w]
  puts -nonewline $critical_stream [join [dict keys $critical] \n]
  close $critical_stream
  puts $stream "\n[dict size $critical] nets on SS paths under 30 ps kept from the FF session's hold cells"
}
set protected {}
if { $corner == "FF" && [info exists ::env(ECO_NETS_IN)] } {
  set critical_file $results/[file rootname $::env(ECO_NETS_IN)].critical
  if { ![file exists $critical_file] } {
    utl::error FLW 63 "$critical_file, the SS session's list of critical nets, is missing"
  }
  set critical_stream [open $critical_file]
  foreach name [split [string trim [read $critical_stream]] \n] {
    set net [$block findNet $name]
    if { $name ne "" && $net != "NULL" && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend protected $net
    }
  }
  close $critical_stream
  puts $stream "\n[llength $protected] nets on SS paths under 30 ps kept from hold cells"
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
foreach net $protected {
  $net setDoNotTouch 0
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
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # Cells that legalization moved although they were neither new nor resized (such as cells
  # that were not PLACED, and so not locked) count as changed too.
  set shifted {}
  foreach inst [$block getInsts] {
    if { [dict exists $places [$inst getName]] && $inst ni $added && $inst ni $resized \
      && [dict get $places [$inst getName]] != [list [$inst getLocation] [$inst getOrient]] } {
      lappend shifted $inst
    }
  }
  puts $stream "[llength $shifted] other cells moved by legalization:\
    [lrange [lmap inst $shifted { $inst getName }] 0 19]"
  lappend resized {*}$shifted
  foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
check_placement -verbose

if { [llength $added] + [llength $resized] > 0 } {
  puts $stream "[touch_nets_over [concat $added $resized]] nets with M1 or M2 on the changed cells"
}

# Nets whose wire, pins or pin places changed in this session
set changed_nets {}
dict for {name signature} [net_signatures] {
  if { [dict exists $touched $name] } {
    continue
  }
  if { ![dict exists $start_signatures $name] \
    || [dict get $start_signatures $name] != $signature } {
    touch [$block findNet $name]
    lappend changed_nets $name
  }
}
puts $stream "[llength $changed_nets] nets changed outside the edits: [lrange $changed_nets 0 19]"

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
