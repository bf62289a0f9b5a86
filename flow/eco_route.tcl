# Routing of the ECO's touched nets, with every other wire held
#
# A detailed_route on the routed block works through the whole die: after a handful of cell
# changes its first pass took 65 minutes and left 1,105 markers. Here every net that still has
# its wires becomes a special net for the session, so the router sees its wires as fixed
# shapes and routes only the nets that the ECO left unrouted. The session reads the ECO's DEF
# rather than its database, so that pin access is computed afresh for the nets it routes,
# and writes a DEF whose wiring eco_merge.tcl takes back. ECO_DEF and ECO_ROUTED name the
# DEF files under RESULTS, ECO_NETS the list of touched nets.

source $::env(TECH_TCL)
read_lef $::tech_lef
foreach lef [concat $::tech_cell_lefs $::tech_macro_lefs] {
  read_lef $lef
}
set results $::env(RESULTS)
read_def $results/$::env(ECO_DEF)
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
set stream [open $reports/eco_route.rpt w]

set list_stream [open $results/$::env(ECO_NETS)]
set touched [split [string trim [read $list_stream]] \n]
close $list_stream

# Held and open nets
# A net without wires that the ECO did not touch would be routed here too, so it is counted
# apart: only nets of fewer than two pins may be open outside the list.
set held 0
set open {}
set stray {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    $net setSpecial
    incr held
  } elseif { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend open [$net getName]
    if { [$net getName] ni $touched } {
      lappend stray [$net getName]
    }
  }
}
puts $stream "$held nets held, [llength $open] open, [llength $touched] touched by the ECO"
if { [llength $stray] > 0 } {
  puts $stream "open but not touched: [lrange $stray 0 19]"
  close $stream
  utl::error FLW 94 "[llength $stray] nets are open that the ECO did not touch"
}

set_routing_layers -signal $::tech_min_routing_layer-$::tech_max_routing_layer \
  -clock $::tech_min_clock_routing_layer-$::tech_max_routing_layer
set_global_routing_layer_adjustment $::tech_min_routing_layer-$::tech_max_routing_layer 0.25
global_route -congestion_report_file $reports/eco_route_overflow.rpt
set drc_report $reports/eco_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1

set markers 0
if { [file exists $drc_report] } {
  set drc [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
puts $stream "router violations $markers"
close $stream
write_def $results/$::env(ECO_ROUTED).partial
file rename -force $results/$::env(ECO_ROUTED).partial $results/$::env(ECO_ROUTED)
