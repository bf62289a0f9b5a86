# Nets of an ECO's final database against its start: connections changed, or wires only
#
# NET_START and NET_FINAL name the databases, NET_REPORT the report. A net whose set of pins
# differs, or that only one database has, changed its connections. Of the others, a net whose
# wire segments or vias differ was routed again, which here counts as disturbed by the router.

source [file join [file dirname [info script]] .. flow wire_shapes.tcl]

# Every segment and via of a net's wire, by layer and via name
proc wire_shapes { net } {
  if { [$net getWire] == "NULL" } {
    return none
  }
  set shapes {}
  foreach_wire_shape $net item {
    lappend shapes [list [lindex $item 0] [[lindex $item 1] getName] {*}[lrange $item 2 end]]
  }
  return $shapes
}

proc net_table { path } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set table [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set table [$net getName] [list [lsort $pins] [wire_shapes $net]]
  }
  odb::dbDatabase_destroy $db
  return $table
}

foreach name {NET_START NET_FINAL NET_REPORT} {
  if { ![info exists ::env($name)] } {
    puts "net_changes: $name is not set"
    exit 1
  }
}
set start [net_table $::env(NET_START)]
set final [net_table $::env(NET_FINAL)]

set added {}
set removed {}
set connected {}
set rerouted {}
dict for {name entry} $final {
  if { ![dict exists $start $name] } {
    lappend added $name
  } elseif { [lindex [dict get $start $name] 0] ne [lindex $entry 0] } {
    lappend connected $name
  } elseif { [lindex [dict get $start $name] 1] ne [lindex $entry 1] } {
    lappend rerouted $name
  }
}
dict for {name entry} $start {
  if { ![dict exists $final $name] } {
    lappend removed $name
  }
}

set stream [open $::env(NET_REPORT) w]
puts $stream "start $::env(NET_START): [dict size $start] signal nets"
puts $stream "final $::env(NET_FINAL): [dict size $final] signal nets"
puts $stream [format "%-40s %6d" "nets added" [llength $added]]
puts $stream [format "%-40s %6d" "nets removed" [llength $removed]]
puts $stream [format "%-40s %6d" "nets with other connections" [llength $connected]]
puts $stream [format "%-40s %6d" "nets with the same connections, rerouted" [llength $rerouted]]
foreach {title names} [list added $added removed $removed connections $connected rerouted $rerouted] {
  puts $stream "\n$title:"
  foreach name [lsort $names] {
    puts $stream "  $name"
  }
}
close $stream
puts "net_changes: [llength $added] added, [llength $removed] removed, [llength $connected] with other connections, [llength $rerouted] rerouted"
