# The ECO's routed nets back into its database
#
# eco_route.tcl routed the touched nets in a session read from DEF. Their wiring is encoded
# here into the ECO's database, whose other wires never left it. The database's own DEF must
# then give each of those nets exactly the wiring that the router wrote. ECO_INPUT and
# ECO_OUTPUT name the databases, ECO_ROUTED the routing session's DEF, all under RESULTS, and
# ECO_REPORT the routing session's report, which this session adds to.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/def_routes.tcl
source $::env(FLOW_DIR)/wire_shapes.tcl
set results $::env(RESULTS)
read_db $results/$::env(ECO_INPUT)
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

set routes [def_net_routes $results/$::env(ECO_ROUTED)]
set merged_nets {}
dict for {name routing} $routes {
  set net [def_find_net $block $name]
  if { $net == "NULL" } {
    utl::error FLW 95 "routed net $name is not in the database"
  }
  encode_def_routing $net $routing
  lappend merged_nets $net
}

# Every net of two pins or more is routed
set open {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" \
    && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend open [$net getName]
  }
}
if { [llength $open] > 0 } {
  utl::error FLW 96 "[llength $open] nets are not routed: [lrange $open 0 9]"
}

# The merged wiring reads back as the router wrote it
set check_def $::env(FLOW_BUILD)/eco_merge_check.def
write_def $check_def
set merged [def_net_routes $check_def]
set differ {}
dict for {name routing} $routes {
  if { ![dict exists $merged $name] || [dict get $merged $name] ne $routing } {
    lappend differ $name
  }
}
file delete $check_def
if { [llength $differ] > 0 } {
  utl::error FLW 97 "[llength $differ] merged nets differ from the router's: [lrange $differ 0 9]"
}

# No merged wire overlaps or touches another net's wire on its layer
# The router does not check its routes against held wires that it fails to see as fixed, so
# the shorts are looked for here, over every regular net, RECT patches included.
set patches [dict create]
dict for {name routing} $merged {
  set net [def_find_net $block $name]
  if { $net != "NULL" } {
    dict set patches [$net getName] [def_routing_patches $routing]
  }
}
set shorts [wire_shorts $merged_nets 20 $patches]
if { [llength $shorts] > 0 } {
  utl::error FLW 99 "merged wires short to other nets: [join $shorts {; }]"
}

set stream [open $reports/$::env(ECO_REPORT) a]
puts $stream "[dict size $routes] nets merged into $::env(ECO_OUTPUT), each as routed, no shorts"
close $stream

check_keepout
check_macros
write_stage $results/$::env(ECO_OUTPUT)
