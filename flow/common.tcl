# Set-up and checks shared by the stages

proc read_tech { } {
  source $::env(TECH_TCL)
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  read_lef $::tech_lef
  foreach lef [concat $::tech_cell_lefs $::tech_macro_lefs] {
    read_lef $lef
  }
  foreach lib $::tech_libs(SS) {
    read_liberty $lib
  }
}

# Both timing corners, for the stages from the clock tree on
# The later SIMPLE RVT FF view adds a default arc to the XOR, XNOR and half-adder cells beside
# their conditional arcs, which the SS view lacks (STA-1111). The conditional arcs map between
# the corners. The SRAM views are the same file at both corners (STA-1140).
proc read_corners { } {
  source $::env(TECH_TCL)
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  suppress_message STA 1111
  suppress_message STA 1140
  read_lef $::tech_lef
  foreach lef [concat $::tech_cell_lefs $::tech_macro_lefs] {
    read_lef $lef
  }
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib $::tech_libs($corner) {
      read_liberty -corner $corner [timer_view $lib]
    }
  }
}

# A clock gate whose SE is held at 1 passes no rising edge in OpenSTA, because the condition
# on its falling-only arc disables the default arc. The shift mode would then leave every gated
# register untimed, so the gates are read from a copy under build/ without that condition, as
# sign-off reads them.
proc timer_view { lib } {
  if { ![string match *_SEQ_* [file tail $lib]] } {
    return $lib
  }
  set copy $::env(FLOW_BUILD)/liberty/[file tail $lib]
  if { [file exists $copy] && [file mtime $copy] >= [file mtime $lib] } {
    return $copy
  }
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
    $text {\1} text]
  if { $count == 0 } {
    return $lib
  }
  file mkdir [file dirname $copy]
  # Sessions that run side by side (the hand-off views) may write the same copy at once, so
  # each writes a file of its own and renames it into place.
  set partial $copy.partial.[pid]
  set stream [open $partial w]
  puts -nonewline $stream $text
  close $stream
  file rename -force $partial $copy
  return $copy
}

proc set_estimate_rc { } {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

# The kit gives M8 and M9 no resistance, which stops the timer's and the grid's estimates
proc set_top_layer_rc { } {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
}

# Estimates of the stages before routing
# The values fitted to OpenRCX on this block (make rc-fit) stand in for the kit's on the
# signal layers and in placement estimates, clock wires included.
proc set_fitted_rc { } {
  set_estimate_rc
  set_top_layer_rc
  source $::env(FLOW_DIR)/layer_rc.tcl
}

proc read_constraints { sdc_file } {
  utl::teeStringBegin
  read_sdc $sdc_file
  set log [utl::teeStringEnd]
  set misses [regexp -all -line -inline {^.*(not found|no valid objects).*$} $log]
  if { [llength $misses] > 0 } {
    utl::error FLW 1 "[llength $misses] constraints in $sdc_file match nothing"
  }
}

# Constraints of one sign-off mode (func or shift)
# The shift mode holds both resets by case analysis and the func mode does not, so the case
# values are cleared before the SDC is read again.
proc read_mode { mode } {
  foreach port {scan_en rst_n reg_rst_n} {
    unset_case_analysis [get_ports $port]
  }
  set ::SIGNOFF_MODE $mode
  read_constraints $::env(SDC_FILE)
}

proc check_endpoints { } {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops
  set log [utl::teeStringEnd]
  if { [regexp {unconstrained endpoint|unclocked|combinational loop} $log] } {
    utl::error FLW 2 "timing is incomplete: [string trim $log]"
  }
}

proc boxes_overlap { a b } {
  expr { [$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] \
    && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin] }
}

proc check_macros { } {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults {}
  set tracks [dict create]
  foreach y [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY] {
    dict set tracks $y 1
  }
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if { ![$inst isFixed] } {
      lappend faults "$name is not fixed"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend faults "$name lies outside the core"
    }
    if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if { [boxes_overlap $box $other_box] } {
        lappend faults "$name overlaps $other_name"
      }
    }
    foreach blockage [$block getBlockages] {
      if { ![$blockage isSoft] && [boxes_overlap $box [$blockage getBBox]] } {
        lappend faults "$name overlaps a placement blockage"
      }
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] == "SIGNAL" } {
        set pin [$iterm getBBox]
        if { ![dict exists $tracks [expr { ([$pin yMin] + [$pin yMax]) / 2 }]] } {
          incr off_track
        }
      }
    }
    if { $off_track > 0 } {
      lappend faults "$name has $off_track pins off the M4 tracks"
    }
    lappend boxes [list $name $box]
  }
  if { [llength $faults] > 0 } {
    utl::error FLW 3 "illegal macros: [join $faults {; }]"
  }
}

proc check_supplies { } {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type != "POWER" && $type != "GROUND" } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != $type } {
        incr open
        if { $open <= 10 } {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if { $open > 0 } {
    utl::error FLW 4 "$open supply pins are not connected"
  }
}

proc check_grid { } {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

proc check_keepout { } {
  set block [ord::get_db_block]
  set inside {}
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } {
      continue
    }
    foreach inst [$block getInsts] {
      if { [boxes_overlap [$inst getBBox] [$blockage getBBox]] } {
        lappend inside [$inst getName]
      }
    }
  }
  if { [llength $inside] > 0 } {
    utl::error FLW 5 "[llength $inside] cells lie in the keep-out: [lrange $inside 0 9]"
  }
}

# Cells by kind and Vt flavour, leaving out macros and physical cells
proc report_cells { path } {
  set counts [dict create cells 0 flops 0 latches 0 clock_gates 0 R 0 L 0 SL 0]
  set area 0.0
  set logic [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { ![dict exists $logic $name] } {
      dict set logic $name [expr { ![$master isBlock] && [get_lib_cells -quiet */$name] != "" }]
    }
    if { ![dict get $logic $name] } {
      continue
    }
    dict incr counts cells
    set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] \
      * [ord::dbu_to_microns [$master getHeight]] }]
    if { [regexp {^(DFF|SDF)} $name] } {
      dict incr counts flops
    } elseif { [regexp {^(DLL|DHL)} $name] } {
      dict incr counts latches
    } elseif { [regexp {^ICG} $name] } {
      dict incr counts clock_gates
    }
    if { [regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour] } {
      dict incr counts $flavour
    }
  }
  set total [dict get $counts cells]
  set stream [open $path w]
  puts $stream [format "%-12s %7d" cells $total]
  foreach {key label} {flops flops latches latches clock_gates "clock gates" \
    R RVT L LVT SL SLVT} {
    set value [dict get $counts $key]
    puts $stream [format "%-12s %7d %6.1f%%" $label $value [expr { 100.0 * $value / $total }]]
  }
  puts $stream [format "%-12s %7.0f um2" area $area]
  close $stream
  return $area
}

# Worst and total slack at the slow corner, as the SDC reads (scan_en free) and in the func
# mode (scan_en low)
proc write_slack { path } {
  set stream [open $path w]
  foreach view {flow func} {
    if { $view == "func" } {
      set_case_analysis 0 [get_ports scan_en]
    }
    puts $stream [format "%-5s wns %8.1f ps  tns %10.1f ps" $view \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  }
  unset_case_analysis [get_ports scan_en]
  close $stream
}

# Setup at the slow corner in the func mode, and hold at both corners in both modes. The
# session is left in the func mode.
proc write_mode_slack { path } {
  set rows {}
  foreach mode {shift func} {
    read_mode $mode
    foreach corner {SS FF} {
      dict set rows hold $mode $corner [list [sta::worst_slack -min -scene $corner] \
        [sta::total_negative_slack -min -scene $corner]]
    }
  }
  dict set rows setup func SS [list [sta::worst_slack -max -scene SS] \
    [sta::total_negative_slack -max -scene SS]]
  set stream [open $path w]
  foreach {check mode corner} {setup func SS hold func FF hold shift FF hold func SS \
    hold shift SS} {
    lassign [dict get $rows $check $mode $corner] wns tns
    puts $stream [format "%-5s %-5s %-2s  wns %8.1f ps  tns %10.1f ps" $check $mode $corner \
      $wns $tns]
  }
  close $stream
}

# Buffers of the tree below a net, through the clock gates
proc clock_buffers { net counts } {
  upvar $counts found
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst getFirstOutput]
    if { ![$iterm isInputSignal] || ![regexp {^(BUF|ICG)} $master] || $output == "NULL" \
      || [$output getNet] == "NULL" } {
      continue
    }
    if { [string match BUF* $master] } {
      dict incr found $master
    }
    clock_buffers [$output getNet] found
  }
}

# Clock arrivals at the registers, as the sign-off SDC procedures measure them for the port budgets,
# and how far the registers on port paths lie from their clock's mean
# The register clock gate, found by its instance name as the constraints find it. Its enable
# comes from reg_phase through the port's buffer.
proc register_clock_gate { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] \
      && [regexp {reg_clock[./]gate[./]gate$} [string map {\\ {}} [$inst getName]]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 41 "expected one register clock gate, found [llength $found]"
  }
  return [lindex $found 0]
}

# Registers on port paths: {register port}
proc port_registers { } {
  set port_registers [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if { $name == "clk" } {
      continue
    }
    if { [get_property $port direction] == "input" } {
      set ends [find_timing_paths -from $port -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1]
      set pins [lmap end $ends { $end pin }]
    } else {
      set ends [find_timing_paths -to $port -path_delay max -group_path_count 100 \
        -endpoint_path_count 100]
      set pins [lmap end $ends { [[$end path] start_path] pin }]
    }
    foreach pin $pins {
      dict set port_registers [get_full_name [$pin instance]] $name
    }
  }
  return $port_registers
}

proc write_clock_report { path } {
  set port_registers [port_registers]

  set stream [open $path w]
  puts $stream [format "%-8s %-6s %5s %8s %8s %8s %8s  %s" clock corner sinks mean_ps min_ps \
    max_ps port_ps "worst port register"]
  set latencies [::clock_arrival::latencies]
  dict for {clock pins} $latencies {
    set window [expr { max(0.05 * [get_property [get_clocks $clock] period], 30.0) }]
    foreach corner {SS FF} {
      set times [dict create]
      dict for {pin corners} $pins {
        dict set times $pin [sta::time_sta_ui [dict get $corners $corner]]
      }
      set values [dict values $times]
      set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
      set worst 0.0
      set worst_pin ""
      set outside {}
      dict for {pin time} $times {
        set register [get_full_name [$pin instance]]
        if { ![dict exists $port_registers $register] } {
          continue
        }
        if { abs($time - $mean) > abs($worst) } {
          set worst [expr { $time - $mean }]
          set worst_pin [get_full_name $pin]
        }
        if { abs($time - $mean) > $window } {
          lappend outside [format "    %-48s %+7.1f ps  %s" $register [expr { $time - $mean }] \
            [dict get $port_registers $register]]
        }
      }
      puts $stream [format "%-8s %-6s %5d %8.1f %8.1f %8.1f %+8.1f  %s" $clock $corner \
        [llength $values] $mean [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values] $worst $worst_pin]
      if { [llength $outside] > 0 } {
        puts $stream [format "  %d port registers outside the %.1f ps window" [llength $outside] \
          $window]
        puts $stream [join $outside \n]
      }
    }
  }
  puts $stream ""
  puts $stream "Clock buffers"
  set buffers [dict create]
  clock_buffers [[[ord::get_db_block] findBTerm clk] getNet] buffers
  dict for {master count} $buffers {
    puts $stream [format "%-24s %5d" $master $count]
  }
  puts $stream ""
  puts $stream "SRAM clock pins"
  foreach pin [get_pins -quiet */clk] {
    if { ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      continue
    }
    set arrivals {}
    foreach corner {SS FF} {
      lappend arrivals [sta::time_sta_ui [dict get [::clock_arrival::at_vertex \
        [lindex [$pin vertices] 0] rise] clk $corner]]
    }
    puts $stream [format "%-52s SS %7.1f  FF %7.1f" [get_full_name $pin] {*}$arrivals]
  }
  close $stream
}

proc write_stage { path } {
  write_db $path.partial
  file rename -force $path.partial $path
}
