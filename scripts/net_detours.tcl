# Clock-gate enable nets against their Steiner length, and slow stages of high-fanout nets

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/net_names.tcl
read_tech
set ::clock_tree_built 1
set view $::env(DETOUR_VIEW)
set out $::env(DETOUR_DIR)
set database $::env(DETOUR_DB)
set fanout_limit 16
set ratio_limit 1.3
set excess_limit 50.0
# Trees of the placement estimate, whose wire capacitance these trees reproduce
set steiner_alpha 0.3

if { $view ni {extracted estimated guides} } {
  utl::error FLW 150 "DETOUR_VIEW is $view, not extracted, estimated or guides"
}
if { ![file exists $database] } {
  utl::error FLW 151 "$database is missing"
}
read_db $database
rename_nets_apart
set block [ord::get_db_block]

proc microns { value } {
  ord::dbu_to_microns $value
}

proc pin_xy { object } {
  if { [string match *dbBTerm* $object] } {
    set box [[lindex [$object getBPins] 0] getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  lassign [$object getAvgXY] ok x y
  if { !$ok } {
    lassign [[$object getInst] getLocation] x y
  }
  list $x $y
}

proc pin_name { object } {
  if { [string match *dbBTerm* $object] } {
    return [$object getName]
  }
  string map {\\ {}} [$object getName]
}

# Driver first, then the sinks
proc net_pins { net } {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      set driver $bterm
    } else {
      lappend sinks $bterm
    }
  }
  list $driver $sinks
}

# Length of the tree that the placement estimate builds, in um
proc steiner_length { driver sinks } {
  set xs [stt::new_xy]
  set ys [stt::new_xy]
  foreach object [concat [list $driver] $sinks] {
    lassign [pin_xy $object] x y
    stt::xy_push $xs $x
    stt::xy_push $ys $y
  }
  utl::teeStringBegin
  stt::report_stt_tree $xs $ys 0 $::steiner_alpha
  set log [utl::teeStringEnd]
  stt::delete_xy $xs
  stt::delete_xy $ys
  if { ![regexp {Wire length = (\d+)} $log -> length] } {
    utl::error FLW 152 "no tree length for [pin_name $driver]: [string trim $log]"
  }
  microns $length
}

proc macro_boxes { } {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend boxes [list [$inst getName] [$inst getBBox]]
    }
  }
  return $boxes
}

proc macros_under { box } {
  set names {}
  foreach macro $::macros {
    lassign $macro name macro_box
    if { [boxes_overlap $box $macro_box] } {
      lappend names $name
    }
  }
  return $names
}

# Routed length by layer, centre lines of the wire shapes, and the SRAMs the wire crosses
proc routed_layers { net } {
  set lengths [dict create]
  set crossed {}
  if { [$net getWire] == "NULL" } {
    utl::error FLW 154 "[$net getName] has no routed wire"
  }
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $piece] } {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if { [$shape isVia] } {
        continue
      }
      set width [expr { [$shape xMax] - [$shape xMin] }]
      set height [expr { [$shape yMax] - [$shape yMin] }]
      dict incr lengths [[$shape getTechLayer] getName] \
        [expr { max($width, $height) - min($width, $height) }]
      foreach name [macros_under $shape] {
        if { $name ni $crossed } {
          lappend crossed $name
        }
      }
    }
  }
  list $lengths $crossed
}

# Guide length by layer: each guide's run along its layer's direction, gcell centre to centre
proc guide_layers { net } {
  set lengths [dict create]
  set crossed {}
  if { [llength [$net getGuides]] == 0 } {
    utl::error FLW 154 "[$net getName] has no route guides"
  }
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box [$guide getBox]
    if { [$layer getDirection] == "HORIZONTAL" } {
      set run [expr { [$box xMax] - [$box xMin] - $::gcell_x }]
    } else {
      set run [expr { [$box yMax] - [$box yMin] - $::gcell_y }]
    }
    if { $run > 0 } {
      dict incr lengths [$layer getName] $run
      foreach name [macros_under $box] {
        if { $name ni $crossed } {
          lappend crossed $name
        }
      }
    }
  }
  list $lengths $crossed
}

proc layer_text { lengths } {
  set parts {}
  foreach layer [lsort [dict keys $lengths]] {
    set length [microns [dict get $lengths $layer]]
    if { $length >= 1.0 } {
      lappend parts [format "%s %.0f" $layer $length]
    }
  }
  join $parts ", "
}

proc total { lengths } {
  microns [tcl::mathop::+ 0 {*}[dict values $lengths]]
}

proc location { object } {
  lassign [pin_xy $object] x y
  format "(%.1f, %.1f)" [microns $x] [microns $y]
}

proc wire_cap { name } {
  set net [sta::find_net $name]
  set scene [sta::cmd_scene]
  expr { 1e15 * ([$net capacitance $scene max] - [$net pin_capacitance $scene max]) }
}

set macros [macro_boxes]

# Enable nets of the clock gates, with their gates
set enable_nets [dict create]
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm ENA] getNet]
  if { $net == "NULL" } {
    utl::error FLW 153 "clock gate [$inst getName] has no enable net"
  }
  dict lappend enable_nets [$net getName] $inst
}

proc enable_rows { measure } {
  set rows {}
  dict for {name gates} $::enable_nets {
    set net [$::block findNet $name]
    lassign [net_pins $net] driver sinks
    if { $driver == "" } {
      utl::error FLW 153 "enable net $name has no driver"
    }
    set steiner [steiner_length $driver $sinks]
    lassign [$measure $net] lengths crossed
    set length [total $lengths]
    # Coincident pins give no tree, so any wire at all counts as a detour there
    set ratio [expr { $steiner > 0.0 ? $length / $steiner : ($length > 0.0 ? 99.0 : 1.0) }]
    set driver_text [pin_name $driver]
    if { [string match *dbITerm* $driver] } {
      append driver_text " [[[$driver getInst] getMaster] getName]"
    }
    set gate_text [join [lmap gate $gates { location [$gate findITerm ENA] }] " "]
    lappend rows [list $name [llength $sinks] $steiner $length $ratio $driver_text \
      [location $driver] $gate_text [layer_text $lengths] [join $crossed " "]]
  }
  lsort -real -decreasing -index 4 $rows
}

proc write_enable_table { stream rows measure_name caps } {
  set over [llength [lmap row $rows { if { [lindex $row 4] <= $::ratio_limit } { continue }; set row }]]
  set far [llength [lmap row $rows {
    if { [lindex $row 4] <= $::ratio_limit || [lindex $row 3] - [lindex $row 2] < 10.0 } { continue }
    set row
  }]]
  puts $stream "Clock-gate enable nets: [llength $rows], $over with $measure_name length over\
    $::ratio_limit times the Steiner length, $far of them also 10 um or more over"
  puts $stream "Steiner: the placement estimate's tree (alpha $::steiner_alpha) over the pin\
    centres. Locations in um."
  puts $stream ""
  set header [format "%-24s %5s %8s %8s %6s" net sinks steiner_um [string range $measure_name 0 7]_um ratio]
  if { $caps } {
    append header [format " %7s %7s" est_fF ext_fF]
  }
  puts $stream "$header  driver, gates, layers (um), SRAMs crossed"
  foreach row [lrange $rows 0 19] {
    lassign $row name sinks steiner length ratio driver driver_at gates layers crossed
    set line [format "%-24s %5d %8.1f %8.1f %6.2f" $name $sinks $steiner $length $ratio]
    if { $caps } {
      append line [format " %7.1f %7.1f" {*}[lrange $row 10 11]]
    }
    puts $stream $line
    puts $stream "    driver $driver at $driver_at, gate ENA at $gates"
    puts $stream "    $layers[expr { $crossed == "" ? "" : ", over $crossed" }]"
  }
}

# Global route guides
if { $view == "guides" } {
  set grid [$block getGCellGrid]
  if { $grid == "NULL" } {
    utl::error FLW 155 "$database holds no gcell grid"
  }
  set gcell_x [expr { [lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0] }]
  set gcell_y [expr { [lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0] }]
  set rows [enable_rows guide_layers]
  set stream [open $out/net_guides.rpt w]
  puts $stream "Global route guides of [file tail $database] against the Steiner length"
  write_enable_table $stream $rows guide 0
  close $stream
  exit
}

# Extracted view: routed lengths and the extracted stages of high-fanout nets
# Stage: the driver's worst arc into its output and the wire from there to one sink, taken for
# the rising and the falling edge at the sink, whichever is later.
proc edge_delay { edge transition } {
  set worst ""
  foreach arc [$edge timing_arcs] {
    if { [$arc to_edge] != $transition } {
      continue
    }
    set delay [tcl::mathfunc::max {*}[$edge arc_delays $arc]]
    if { $worst == "" || $delay > $worst } {
      set worst $delay
    }
  }
  return $worst
}

proc net_stages { driver } {
  set pin [get_pins -quiet [pin_name $driver]]
  if { $pin == "" } {
    set pin [get_ports [pin_name $driver]]
    set cell [dict create ^ 0.0 v 0.0]
  } else {
    set cell [dict create ^ 0.0 v 0.0]
    foreach edge [get_timing_edges -to $pin] {
      foreach transition {^ v} {
        set delay [edge_delay $edge $transition]
        if { $delay != "" && $delay > [dict get $cell $transition] } {
          dict set cell $transition $delay
        }
      }
    }
  }
  set stages {}
  foreach edge [get_timing_edges -from $pin] {
    if { [$edge role] != "wire" } {
      continue
    }
    set stage 0.0
    set stage_wire 0.0
    foreach transition {^ v} {
      set wire [edge_delay $edge $transition]
      if { $wire != "" && [dict get $cell $transition] + $wire > $stage } {
        set stage [expr { [dict get $cell $transition] + $wire }]
        set stage_wire $wire
      }
    }
    lappend stages [get_full_name [[$edge to] pin]] \
      [list [expr { 1e12 * $stage }] [expr { 1e12 * $stage_wire }]]
  }
  return $stages
}

proc high_fanout_nets { } {
  set found {}
  foreach net [$::block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
      continue
    }
    lassign [net_pins $net] driver sinks
    if { $driver != "" && [llength $sinks] >= $::fanout_limit } {
      lappend found [list $net $driver [llength $sinks]]
    }
  }
  return $found
}

if { $view == "extracted" } {
  set spef $::env(DETOUR_SPEF)
  if { ![file exists $spef] } {
    utl::error FLW 156 "$spef is missing"
  }
  # A SPEF that does not fit the database loses nets with a warning only
  utl::teeStringBegin
  read_spef $spef
  set spef_log [utl::teeStringEnd]
  if { [regexp {WARNING STA-[0-9]+} $spef_log] } {
    utl::error FLW 157 \
      "the SPEF does not fit the database: [lindex [split [string trim $spef_log] \n] 0]"
  }
  read_constraints $::env(SDC_FILE)
  report_checks -path_delay max -format end > /dev/null

  set stream [open $out/enable_nets.txt.partial w]
  foreach row [enable_rows routed_layers] {
    puts $stream [linsert $row end [wire_cap [lindex $row 0]]]
  }
  close $stream
  set stream [open $out/stages.txt.partial w]
  foreach item [high_fanout_nets] {
    lassign $item net driver sinks
    set name [$net getName]
    puts $stream [list $name [pin_name $driver] $sinks [wire_cap $name] [net_stages $driver]]
  }
  close $stream
  file rename -force $out/enable_nets.txt.partial $out/enable_nets.txt
  file rename -force $out/stages.txt.partial $out/stages.txt
  exit
}

# Estimated view: the same database with the stages' placement estimate
foreach file {enable_nets.txt stages.txt} {
  if { ![file exists $out/$file] || [file mtime $out/$file] < [file mtime $database] } {
    utl::error FLW 158 "$out/$file is missing or older than $database, run the extracted view first"
  }
}
read_constraints $::env(SDC_FILE)
set_fitted_rc
set_routing_layers -signal $::tech_min_routing_layer-$::tech_max_routing_layer \
  -clock $::tech_min_clock_routing_layer-$::tech_max_routing_layer
estimate_parasitics -placement
report_checks -path_delay max -format end > /dev/null

proc read_rows { path width } {
  set rows {}
  set stream [open $path]
  set number 0
  while { [gets $stream line] >= 0 } {
    incr number
    if { [catch { llength $line } count] || $count != $width } {
      close $stream
      utl::error FLW 159 "$path line $number does not parse: [string range $line 0 80]"
    }
    lappend rows $line
  }
  close $stream
  return $rows
}

set enable_rows {}
foreach row [read_rows $out/enable_nets.txt 11] {
  set name [lindex $row 0]
  if { [sta::find_net $name] == "NULL" } {
    utl::error FLW 159 "enable net $name of enable_nets.txt is not in $database"
  }
  lappend enable_rows [linsert $row 10 [wire_cap $name]]
}

# Worst extracted stage of each net and the same stage estimated
set stage_rows {}
foreach row [read_rows $out/stages.txt 5] {
  lassign $row name driver sinks extracted_cap extracted
  if { ![string is double -strict $extracted_cap] || [llength $extracted] % 2 != 0 } {
    utl::error FLW 159 "stages.txt: the row of $name does not parse"
  }
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 159 "net $name of stages.txt is not in $database"
  }
  set driver_object [lindex [net_pins $net] 0]
  set master port
  if { [string match *dbITerm* $driver_object] } {
    set master [[[$driver_object getInst] getMaster] getName]
  }
  set estimated [net_stages $driver_object]
  set worst ""
  set most ""
  dict for {sink times} $extracted {
    if { ![dict exists $estimated $sink] } {
      utl::error FLW 159 "no estimated stage from $driver to $sink"
    }
    lassign $times stage wire
    lassign [dict get $estimated $sink] estimated_stage estimated_wire
    if { ![string is double -strict $stage] || ![string is double -strict $wire] } {
      utl::error FLW 159 "stages.txt: the stage from $driver to $sink does not parse"
    }
    set excess [expr { $stage - $estimated_stage }]
    if { $worst == "" || $stage > [lindex $worst 1] } {
      set worst [list $sink $stage $estimated_stage $wire $estimated_wire]
    }
    if { $most == "" || $excess > [lindex $most 1] } {
      set most [list $sink $excess]
    }
  }
  if { $worst == "" } {
    utl::error FLW 159 "no timed stage from $driver"
  }
  lappend stage_rows [list $name $master $sinks {*}$worst {*}$most $extracted_cap [wire_cap $name]]
}

# Report
set stream [open $out/net_detours.rpt.partial w]
puts $stream "Net detours of [file tail $database] with [file tail $::env(DETOUR_SPEF)] (OpenRCX)\
  against the placement estimate with the flow's fitted values, SS corner"
puts $stream ""
write_enable_table $stream [lsort -real -decreasing -index 4 $enable_rows] routed 1

# Rows: net, driver cell, sinks, worst sink, its stage and wire extracted and estimated, sink of
# the largest excess and that excess, wire capacitance extracted and estimated
set stage_rows [lsort -real -decreasing -command {apply {{a b} {
  expr { [lindex $a 4] - [lindex $a 5] < [lindex $b 4] - [lindex $b 5] ? -1 : 1 }
}}} $stage_rows]
set over [lmap row $stage_rows {
  if { [lindex $row 4] - [lindex $row 5] <= $excess_limit } { continue }
  set row
}]
set any_over [llength [lmap row $stage_rows {
  if { [lindex $row 9] <= $excess_limit } { continue }
  set row
}]]
puts $stream ""
puts $stream "Nets of $fanout_limit sinks or more: [llength $stage_rows]. The worst stage of\
  [llength $over] is more than $excess_limit ps slower extracted than estimated, and\
  $any_over have such a stage to some sink."
puts $stream "Stage: the driver's worst arc and the wire to one sink, for the later of rise and\
  fall at the sink (ps). Wire capacitance of the whole net (fF)."
if { [llength $over] < 10 } {
  puts $stream "The ten nets whose worst stage differs most are listed."
  set over [lrange $stage_rows 0 9]
}
puts $stream ""
puts $stream [format "%-26s %5s %-14s %8s %8s %7s %8s %8s %7s %6s %6s" net sinks driver \
  stage_ext stage_est excess wire_ext wire_est most wc_ext wc_est]
foreach row $over {
  lassign $row name master sinks sink stage estimated_stage wire estimated_wire most_sink most \
    extracted_cap estimated_cap
  puts $stream [format "%-26s %5d %-14s %8.1f %8.1f %+7.1f %8.1f %8.1f %+7.1f %6.1f %6.1f" $name \
    $sinks [string map {_ASAP7_75t_ _} $master] $stage $estimated_stage \
    [expr { $stage - $estimated_stage }] $wire $estimated_wire $most $extracted_cap $estimated_cap]
  puts $stream "    worst stage to $sink[expr { $most_sink == $sink ? "" : ", most excess to $most_sink" }]"
}
close $stream
file rename -force $out/net_detours.rpt.partial $out/net_detours.rpt
