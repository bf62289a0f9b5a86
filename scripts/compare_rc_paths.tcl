# Stage-by-stage comparison of the endpoints that make rc-check judged furthest apart

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/net_names.tcl
read_tech
set out $::env(RC_DIR)
set endpoint_count [expr { [info exists ::env(RC_PATH_COUNT)] ? $::env(RC_PATH_COUNT) : 20 }]
set ::clock_tree_built 1

proc wire_cap { net } {
  set scene [sta::cmd_scene]
  expr { 1e15 * ([$net capacitance $scene max] - [$net pin_capacitance $scene max]) }
}

# Pin, arrival and, at a driver, its net's name, fanout and wire capacitance
proc path_points { path_end } {
  set rows {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set row [list [get_full_name $pin] [get_property $point arrival]]
    if { [get_property $pin direction] == "output" && [$pin net] != "NULL" } {
      set net [$pin net]
      lappend row [get_full_name $net] [expr { [llength [get_pins -quiet -of_objects $net]] - 1 }] \
        [wire_cap $net]
    }
    lappend rows $row
  }
  return $rows
}

# Extracted paths
# The endpoints come from rc_check.csv, largest difference first.
if { $::env(RC_VIEW) == "extracted" } {
  set csv $out/rc_check.csv
  if { ![file exists $csv] } {
    utl::error FLW 110 "$csv is missing, run make rc-check"
  }
  set stream [open $csv]
  gets $stream
  set rows {}
  while { [gets $stream line] >= 0 } {
    lassign [split $line ,] name extracted estimated difference
    if { $difference != "" } {
      lappend rows [list $name $difference]
    }
  }
  close $stream
  set rows [lsort -real -decreasing -command {apply {{a b} {
    expr { abs($a) < abs($b) ? -1 : abs($a) > abs($b) }
  }}} -index 1 $rows]

  read_db $::env(ROUTED_DB)
  rename_nets_apart
  utl::teeStringBegin
  read_spef $out/stixel.spef
  set spef_log [utl::teeStringEnd]
  if { [regexp {WARNING STA-[0-9]+} $spef_log] } {
    utl::error FLW 111 "the SPEF does not fit the database"
  }
  read_constraints $::env(SDC_FILE)
  set stream [open $out/path_points.txt.partial w]
  foreach row [lrange $rows 0 [expr { $endpoint_count - 1 }]] {
    lassign $row name difference
    set object [get_ports -quiet $name]
    if { $object == "" } {
      set object [get_pins $name]
    }
    set path_end [find_timing_paths -to $object -path_delay max]
    puts $stream [list $name $difference [get_property $path_end slack] [path_points $path_end]]
  }
  close $stream
  file rename -force $out/path_points.txt.partial $out/path_points.txt
  exit
}

# Estimated paths through the same pins
read_db $::env(CTS_DB)
rename_nets_apart
read_constraints $::env(SDC_FILE)
set_estimate_rc
set_top_layer_rc
source $::env(RC_FILE)
estimate_parasitics -placement
read_constraints $::env(SDC_FILE)

set report [open $out/rc_paths.rpt w]
puts $report "Stages of the $endpoint_count endpoints furthest apart, [file tail $::env(CTS_DB)]\
  with [file tail $::env(RC_FILE)] against [file tail $::env(ROUTED_DB)] with OpenRCX"
puts $report "Delay and capacitance columns are estimated less extracted (ps, fF); a stage is\
  the arc into a pin from the point before it."
set stream [open $out/path_points.txt]
while { [gets $stream line] >= 0 } {
  lassign $line name difference extracted_slack points
  set throughs {}
  set missing 0
  foreach point [lrange $points 1 end-1] {
    set pin [get_pins -quiet [lindex $point 0]]
    if { $pin == "" } {
      incr missing
    } else {
      lappend throughs -through $pin
    }
  }
  set object [get_ports -quiet $name]
  if { $object == "" } {
    set object [get_pins $name]
  }
  set path_end [find_timing_paths -to $object -path_delay max {*}$throughs]
  if { $path_end == "" } {
    puts $report "\n$name: no estimated path through the extracted path's pins"
    continue
  }
  set estimated [dict create]
  foreach point [path_points $path_end] {
    dict set estimated [lindex $point 0] $point
  }

  set stages {}
  set previous ""
  foreach point $points {
    lassign $point pin arrival net fanout cap
    if { $previous != "" && [dict exists $estimated $pin] \
      && [dict exists $estimated [lindex $previous 0]] } {
      set extracted_step [expr { $arrival - [lindex $previous 1] }]
      set estimated_step [expr { [lindex [dict get $estimated $pin] 1] \
        - [lindex [dict get $estimated [lindex $previous 0]] 1] }]
      lassign $previous previous_pin previous_arrival previous_net previous_fanout previous_cap
      set cap_difference ""
      if { $previous_net != "" && [llength [dict get $estimated $previous_pin]] > 2 } {
        set cap_difference [format %+.1f [expr { [lindex [dict get $estimated $previous_pin] 4] \
          - $previous_cap }]]
      }
      lappend stages [list $pin [expr { $estimated_step - $extracted_step }] $previous_net \
        $previous_fanout $previous_cap $cap_difference]
    }
    set previous $point
  }
  set first [lindex $points 0 0]
  set launch_difference ""
  if { [dict exists $estimated $first] } {
    set launch_difference [format %+.1f [expr { [lindex [dict get $estimated $first] 1] \
      - [lindex $points 0 1] }]]
  }
  puts $report [format "\n%s  slack difference %+.1f, launch %s, %d of %d pins not found" \
    $name $difference $launch_difference $missing [llength $points]]
  set stages [lsort -real -decreasing -command {apply {{a b} {
    expr { abs($a) < abs($b) ? -1 : abs($a) > abs($b) }
  }}} -index 1 $stages]
  foreach stage [lrange $stages 0 3] {
    lassign $stage pin step net fanout cap cap_difference
    puts $report [format "  %+7.1f  %-55s net %s fanout %s wire %.1f fF, %s" $step $pin \
      [expr { $net == "" ? "-" : $net }] [expr { $fanout == "" ? "-" : $fanout }] \
      [expr { $cap == "" ? 0.0 : $cap }] [expr { $cap_difference == "" ? "-" : $cap_difference }]]
  }
}
close $stream
close $report
