# Setup slack after the clock tree against extracted slack, at the worst endpoints

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/net_names.tcl
read_tech
set out $::env(RC_DIR)
set endpoint_count 200
set tolerance 30.0
set ::clock_tree_built 1

# Launch clock arrival at the startpoint and data arrival at the endpoint, in ps
proc path_times { path_end } {
  set points [get_property $path_end points]
  lmap point [list [lindex $points 0] [lindex $points end]] {
    get_property $point arrival
  }
}

# Nets driven along the data path
proc path_nets { path_end } {
  set nets {}
  foreach point [lrange [get_property $path_end points] 0 end-1] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] == "output" && [$pin net] != "NULL" } {
      lappend nets [get_full_name [$pin net]]
    }
  }
  return $nets
}

proc wire_cap { name } {
  set net [sta::find_net $name]
  set scene [sta::cmd_scene]
  expr { 1e15 * ([$net capacitance $scene max] - [$net pin_capacitance $scene max]) }
}

# Extracted slack
# The two databases cannot share a session, so a first run (RC_VIEW=extracted) lists the
# endpoints. Every path group gives its worst, and the worst 200 of them all are kept.
if { $::env(RC_VIEW) == "extracted" } {
  set spef $out/stixel.spef
  if { ![file exists $spef] || [file mtime $spef] < [file mtime $::env(ROUTED_DB)] } {
    utl::error FLW 70 "$spef is missing or older than $::env(ROUTED_DB), run make rc-fit"
  }
  read_db $::env(ROUTED_DB)
  rename_nets_apart
  # A SPEF that does not fit the database loses nets with a warning only
  utl::teeStringBegin
  read_spef $spef
  set spef_log [utl::teeStringEnd]
  if { [regexp {WARNING STA-[0-9]+} $spef_log] } {
    utl::error FLW 98 \
      "the SPEF does not fit the database: [lindex [split [string trim $spef_log] \n] 0]"
  }
  # Port budgets count from the mean clock arrival, which the wires move
  read_constraints $::env(SDC_FILE)
  set seen [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $endpoint_count \
    -endpoint_path_count 1 -sort_by_slack] {
    set name [get_full_name [get_property $path_end endpoint]]
    if { ![dict exists $seen $name] } {
      dict set seen $name $path_end
    }
  }
  set stream [open $out/endpoints.txt.partial w]
  set nets_stream [open $out/path_nets.txt w]
  foreach name [lrange [dict keys $seen] 0 [expr { $endpoint_count - 1 }]] {
    set path_end [dict get $seen $name]
    puts $stream [concat [list $name [get_property $path_end slack]] [path_times $path_end]]
    foreach net [path_nets $path_end] {
      puts $nets_stream [list $name $net [wire_cap $net]]
    }
  }
  close $nets_stream
  close $stream
  file rename -force $out/endpoints.txt.partial $out/endpoints.txt
  exit
}

# Estimated slack after the clock tree
read_db $::env(CTS_DB)
rename_nets_apart
read_constraints $::env(SDC_FILE)
set_estimate_rc
set_top_layer_rc
source $::env(RC_FILE)
estimate_parasitics -placement
# Port budgets count from the mean clock arrival, which the wires move
read_constraints $::env(SDC_FILE)

# The difference in slack is split into launch clock, data path and required time, each as
# estimated less extracted.
set stream [open $out/endpoints.txt]
set rows {}
set parts {}
while { [gets $stream line] >= 0 } {
  lassign $line name extracted launch arrival
  set object [get_ports -quiet $name]
  if { $object == "" } {
    set object [get_pins -quiet $name]
  }
  if { $object == "" } {
    lappend rows [list $name $extracted "" ""]
    continue
  }
  set path_end [find_timing_paths -to $object -path_delay max]
  set estimated [get_property $path_end slack]
  lappend rows [list $name $extracted $estimated [expr { $estimated - $extracted }]]
  lassign [path_times $path_end] estimated_launch estimated_arrival
  lappend parts [list [expr { $estimated_launch - $launch }] \
    [expr { ($estimated_arrival - $estimated_launch) - ($arrival - $launch) }] \
    [expr { ($estimated + $estimated_arrival) - ($extracted + $arrival) }]]
}
close $stream

# Wire capacitance of the nets on the extracted paths, where they stand after the clock tree
set extracted_sum 0.0
set estimated_sum 0.0
set path_net_count 0
set seen_nets [dict create]
set stream [open $out/path_nets.txt]
while { [gets $stream line] >= 0 } {
  lassign $line endpoint name extracted
  if { [dict exists $seen_nets $name] || [sta::find_net $name] == "NULL" } {
    continue
  }
  dict set seen_nets $name 1
  set extracted_sum [expr { $extracted_sum + $extracted }]
  set estimated_sum [expr { $estimated_sum + [wire_cap $name] }]
  incr path_net_count
}
close $stream

# Report
proc rule { widths } {
  join [lmap width $widths { string repeat = $width }] "  "
}

proc line { widths values } {
  set cells {}
  foreach width $widths value $values {
    lappend cells [format "%-${width}s" $value]
  }
  string trimright [join $cells "  "]
}

set report [open $out/rc_check.rpt w]
proc say { text } {
  puts $text
  puts $::report $text
}

set compared [lmap row $rows { expr { [lindex $row 3] == "" ? [continue] : $row } }]
set missing [expr { [llength $rows] - [llength $compared] }]
set within [llength [lmap row $compared {
  expr { abs([lindex $row 3]) <= $tolerance ? 1 : [continue] }
}]]
set by_difference [lsort -real -decreasing -command {apply {{a b} {
  expr { abs($a) < abs($b) ? -1 : abs($a) > abs($b) }
}}} -index 3 $compared]

say "Setup slack at SS, func view: [file tail $::env(CTS_DB)] with [file tail $::env(RC_FILE)]\
  against [file tail $::env(ROUTED_DB)] with OpenRCX"
say ""
set widths {50 14}
say [rule $widths]
say [line $widths {Measure Value}]
say [rule $widths]
say [line $widths [list "worst endpoints, by extracted slack" [llength $rows]]]
say [line $widths [list "extracted slack, worst to last (ps)" [format "%.1f to %.1f" \
  [lindex $rows 0 1] [lindex $rows end 1]]]]
if { [llength $compared] > 0 } {
  set differences [lmap row $compared { lindex $row 3 }]
  say [line $widths [list "estimated less extracted, mean (ps)" [format %+.1f \
    [expr { [tcl::mathop::+ {*}$differences] / [llength $differences] }]]]]
  say [line $widths [list "estimated less extracted, worst (ps)" \
    [format %+.1f [lindex $by_difference 0 3]]]]
  say [line $widths [list "within 30 ps" [format "%d (%.1f%%)" $within \
    [expr { 100.0 * $within / [llength $rows] }]]]]
}
say [line $widths [list "not found after the clock tree" $missing]]
if { [llength $parts] > 0 } {
  foreach index {0 1 2} label {"launch clock arrival" "data path delay" "required time"} {
    set values [lmap part $parts { lindex $part $index }]
    say [line $widths [list "$label, est. less extr., mean (ps)" [format %+.1f \
      [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]]]]
  }
}
if { $path_net_count > 0 && $estimated_sum > 0 } {
  say [line $widths [list "nets on these paths, found after the tree" $path_net_count]]
  say [line $widths [list "  their wire cap., extracted / estimated" \
    [format %.3f [expr { $extracted_sum / $estimated_sum }]]]]
}
say [rule $widths]
say ""

set widths {60 10 10 10}
say "Largest differences (ps)"
say ""
say [rule $widths]
say [line $widths {Endpoint Extracted Estimated Difference}]
say [rule $widths]
foreach row [lrange $by_difference 0 9] {
  lassign $row name extracted estimated difference
  say [line $widths [list $name [format %.1f $extracted] [format %.1f $estimated] \
    [format %+.1f $difference]]]
}
say [rule $widths]
say ""

set stream [open $out/rc_check.csv w]
puts $stream "endpoint,extracted_ps,estimated_ps,difference_ps"
foreach row $rows {
  puts $stream [join $row ,]
}
close $stream

if { [llength $rows] < $endpoint_count } {
  say "RC SLACK FAIL: [llength $rows] endpoints, $endpoint_count needed"
  close $report
  exit 1
}
if { $within < [llength $rows] } {
  say "RC SLACK FAIL: [expr { [llength $rows] - $within }] of [llength $rows] endpoints\
    off by more than 30 ps or not found"
  close $report
  exit 1
}
say "RC SLACK PASS: all $endpoint_count endpoints within 30 ps"
close $report
