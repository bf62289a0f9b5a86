# Via resistance for extraction
#
# The technology LEF gives the cut layers no resistance, so OpenRCX takes every via as a short.
# We take each via's resistance from the platform's RC file (kohm a cut), as sign-off's
# extraction does. Signal routing ends on M7, so V1 to V7 must have a value.
proc set_cut_resistance { rc_file } {
  set stream [open $rc_file]
  set text [read $stream]
  close $stream

  set tech [ord::get_db_tech]
  set found {}
  foreach {line via kohm} [regexp -all -inline -line \
    {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set layer [$tech findLayer $via]
    if { $layer == "NULL" || [$layer getType] != "CUT" } {
      utl::error FLW 193 "$rc_file gives a resistance to $via, which is no cut layer"
    }
    $layer setResistance [expr { 1000.0 * $kohm }]
    dict set found $via [format %.4g [expr { 1000.0 * $kohm }]]
  }

  foreach via {V1 V2 V3 V4 V5 V6 V7} {
    if { ![dict exists $found $via] || [dict get $found $via] <= 0.0 } {
      utl::error FLW 194 "$rc_file gives no resistance to $via"
    }
  }
  puts "via resistance (ohm a cut): $found"
}
