# Routing of the ECO's touched nets, with every other wire held
#
# A detailed_route on the routed block works through the whole die: after a handful of cell
# changes its first pass took 65 minutes and left 1,105 markers. Here every net that still has
# its wires becomes a special net for the session, with its wires copied shape by shape into
# special wiring, which the router keeps off as it keeps off the power grid. The wire
# iterator passes over RECT patches, so those come from the DEF. A special net's
# regular wires it reads but does not keep off: held that way, the first ECO of run 007 came
# out with 0 router markers and 800 shorts. The router then routes only the nets that the ECO
# left unrouted. The session reads the ECO's DEF
# rather than its database, so that pin access is computed afresh for the nets it routes,
# and writes a DEF whose wiring eco_merge.tcl takes back. ECO_DEF and ECO_ROUTED name the
# DEF files under RESULTS, ECO_NETS the list of touched nets, ECO_REPORT the report.

source $::env(TECH_TCL)
source $::env(FLOW_DIR)/wire_shapes.tcl
source $::env(FLOW_DIR)/def_routes.tcl
read_lef $::tech_lef
foreach lef [concat $::tech_cell_lefs $::tech_macro_lefs] {
  read_lef $lef
}
set results $::env(RESULTS)
read_def $results/$::env(ECO_DEF)
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
set report_base $reports/[file rootname $::env(ECO_REPORT)]
set stream [open $reports/$::env(ECO_REPORT) w]

set list_stream [open $results/$::env(ECO_NETS)]
set touched [split [string trim [read $list_stream]] \n]
close $list_stream

# Held and open nets
# A net without wires that the ECO did not touch would be routed here too, so it is counted
# apart: only nets of fewer than two pins may be open outside the list.
set def_patches [dict create]
dict for {name routing} [def_net_routes $results/$::env(ECO_DEF)] {
  set net [def_find_net $block $name]
  if { $net != "NULL" } {
    dict set def_patches [$net getName] [def_routing_patches $routing]
  }
}
set held 0
set open {}
set stray {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach_wire_shape $net item {
      if { [lindex $item 0] eq "wire" } {
        lassign $item - layer x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
      } else {
        lassign $item - via x y
        odb::dbSBox_create $swire $via $x $y COREWIRE
      }
    }
    if { [dict exists $def_patches [$net getName]] } {
      foreach patch [dict get $def_patches [$net getName]] {
        lassign $patch layer_name x1 y1 x2 y2
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer_name] $x1 $y1 $x2 $y2 \
          COREWIRE
      }
    }
    odb::dbWire_destroy [$net getWire]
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
global_route -congestion_report_file ${report_base}_overflow.rpt
set drc_report ${report_base}_drc.rpt
file delete $drc_report
# A route that has not converged by pass 30 will not: its markers lie against held wires.
# The router runs alone, on 14 pinned threads (as in the route stage).
set_thread_count 14
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 30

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
