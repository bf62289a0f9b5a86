# Port slacks of the final database against the same ports timed through a timing view
#
# Both sides get the same plain constraints: an ideal clk at the port, every other port at
# zero delay from it, 10 fF on every output, and no derate, uncertainty or driving cell, as
# the views are written. Without reg_clk, the AXI4-Lite registers take clk through their
# gate, as in the views. VIEW_SIDE is block (the routed database with its SPEF, which also
# writes the parent's netlist) or view (that netlist around the Liberty views, the early one
# for min delays).

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corner.tcl

set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
set out $::env(VIEW_CHECK_DIR)
if { $corner ni {SS TT FF} || $side ni {block view} } {
  utl::error FLW 140 "VIEW_CORNER $corner and VIEW_SIDE $side: expected SS, TT or FF, and block or view"
}
set wrapper $out/parent.v

if { $side == "block" } {
  read_corner $corner
  read_db $::env(RESULTS)/6_final.odb
  utl::teeStringBegin
  read_spef -corner $corner $::env(RESULTS)/6_final.spef
  set spef_log [utl::teeStringEnd]
  if { [regexp {WARNING STA-[0-9]+} $spef_log] } {
    utl::error FLW 141 "the SPEF does not fit the database"
  }

  # Parent netlist with the block's own port declarations
  set stream [open $::env(RESULTS)/6_final.v]
  set declarations {}
  set names {}
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*wire } $line] } {
      break
    }
    if { [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name] } {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    }
  }
  close $stream
  if { [llength $names] == 0 } {
    utl::error FLW 142 "no port declarations in $::env(RESULTS)/6_final.v"
  }
  set stream [open $wrapper w]
  puts $stream "module parent ([join $names {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  stixel block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
  puts $stream "endmodule"
  close $stream
} else {
  source $::env(TECH_TCL)
  read_lef $::tech_lef
  read_lef $::env(VIEWS_DIR)/stixel.lef
  define_corners $corner
  read_liberty -corner $corner -max $::env(VIEWS_DIR)/stixel_func_$corner.lib
  read_liberty -corner $corner -min $::env(VIEWS_DIR)/stixel_func_${corner}_early.lib
  read_verilog $wrapper
  link_design parent
}

# Plain constraints
create_clock -name clk -period 1122 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if { [get_full_name $port] ni {clk scan_en VDD VSS} } {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [get_ports -filter "direction == output" *]
set_load 10 [get_ports -filter "direction == output" *]

# Worst setup and hold slack at each port, in ps
set stream [open $out/${side}_$corner.csv w]
puts $stream "port,direction,setup,hold"
foreach port [lsort [get_ports *]] {
  set name [get_full_name $port]
  if { $name in {clk scan_en VDD VSS} } {
    continue
  }
  puts $stream [format "%s,%s,%s,%s" $name [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $stream
