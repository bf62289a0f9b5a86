# Setup slack after the clock tree against extracted slack, at the worst endpoints

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/net_names.tcl
read_tech
set out $::env(RC_DIR)
set endpoint_count 200
set tolerance 30.0
set ::clock_tree_built 1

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
  read_constraints $::env(SDC_FILE)
  # A SPEF that does not fit the database loses nets with a warning only
  utl::teeStringBegin
  read_spef $spef
  set spef_log [utl::teeStringEnd]
  if { [regexp {WARNING STA-[0-9]+} $spef_log] } {
    utl::error FLW 98 \
      "the SPEF does not fit the database: [lindex [split [string trim $spef_log] \n] 0]"
  }
  set seen [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $endpoint_count \
    -endpoint_path_count 1 -sort_by_slack] {
    set name [get_full_name [get_property $path_end endpoint]]
    if { ![dict exists $seen $name] } {
      dict set seen $name [get_property $path_end slack]
    }
  }
  set stream [open $out/endpoints.txt.partial w]
  foreach {name slack} [lrange [dict get $seen] 0 [expr { 2 * $endpoint_count - 1 }]] {
    puts $stream [list $name $slack]
  }
  close $stream
  file rename -force $out/endpoints.txt.partial $out/endpoints.txt
  exit
}

# Estimated slack after the clock tree
read_db $::env(CTS_DB)
read_constraints $::env(SDC_FILE)
set_estimate_rc
set_top_layer_rc
source $::env(RC_FILE)
estimate_parasitics -placement

set stream [open $out/endpoints.txt]
set rows {}
while { [gets $stream line] >= 0 } {
  lassign $line name extracted
  set pin [sta::find_pin $name]
  if { $pin == "NULL" } {
    lappend rows [list $name $extracted "" ""]
    continue
  }
  set estimated [get_property $pin slack_max]
  lappend rows [list $name $extracted $estimated [expr { $estimated - $extracted }]]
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
set widths {46 14}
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
