# Floorplan of stixel: outline, macros, keep-out, pins and taps

source $::env(FLOW_DIR)/common.tcl
read_tech

read_verilog $::env(NETLIST)
link_design stixel
read_constraints $::env(SDC_FILE)
check_endpoints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

proc microns { value } {
  expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }
}

# Cell count at synthesis
set cell_area [report_cells $reports/synth_cells.rpt]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area \
      + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  }
}

# Timing of the synthesized netlist, with no wires
write_slack $reports/synth_timing.rpt

# Outline
# The outline was fixed at RTL freeze from the first synthesis: macros and cells at 53% of
# the core, 1.25 wide to 1 tall, rounded to rows and the M1 pitch. The stage builds it from these
# fixed sizes, so that a later synthesis cannot move it. The floorplan check judges the
# utilization that the current netlist gives it.
set core_width 287.496
set core_height 230.040
set margin 2.16
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
puts [format "outline: core %.3f x %.3f um, macros and cells at %.2f%% of it" $core_width \
  $core_height [expr { 100.0 * ($macro_area + $cell_area) / ($core_width * $core_height) }]]
set site [[[ord::get_db] findMaster $tech_tap_cell] getSite]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set middle_y [expr { ($core_y0 + $core_y1) / 2 }]

# SRAMs by instance path
# Pointer SRAMs are group g (0 for even columns), plane k of the pointer store. Prefix SRAMs
# sit in the top and cost SRAMs in the recursion, both named by parity.
proc sram_role { inst } {
  set path [string map {\\ {}} [$inst getName]]
  set parity {even odd}
  if { [regexp {^u_pointer_store\.group\[([01])\]\.plane\[([0-4])\]\.} $path -> group plane] } {
    return [list pointer [lindex $parity $group] $plane]
  }
  if { [regexp {^u_prefix_(even|odd)\.} $path -> group] } {
    return [list prefix $group]
  }
  if { [regexp {^u_recursion\.cost\[([01])\]\.} $path -> group] } {
    return [list cost [lindex $parity $group]]
  }
  utl::error FLW 11 "no place is planned for the SRAM $path"
}

# Pointer SRAMs
# Plane k sits in column k from the west, the even group along the north edge in the kit's
# orientation and the odd group along the south edge mirrored, so that both rows have their
# read pins at the end nearest the middle band. Every pin is on the west edge, so each SRAM
# keeps a channel on its west side.
set channel 12.0
set pointer_width 33.25
set pointer_height 84.0
set column_pitch [expr { $pointer_width + $channel }]
set strip [expr { $core_x1 - $core_x0 - 5 * $column_pitch }]
if { $strip < 40.0 } {
  utl::error FLW 10 [format "west strip of %.1f um is under 40 um" $strip]
}

# place_macro moves a macro onto the pin tracks, which can take it past the core edge by a
# fraction of a track. Step it back inside by whole M4 pitches, so its pins stay on track.
proc place_inside { name orientation x y } {
  place_macro -macro_name $name -orientation $orientation -location [list $x $y]
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set core [$block getCoreArea]
  set pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set dx 0
  set dy 0
  while { [$box xMax] + $dx > [$core xMax] } {
    incr dx -$pitch
  }
  while { [$box yMax] + $dy > [$core yMax] } {
    incr dy -$pitch
  }
  while { [$box yMin] + $dy < [$core yMin] } {
    incr dy $pitch
  }
  if { $dx != 0 || $dy != 0 } {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr { $x + $dx }] [expr { $y + $dy }]
    $inst setPlacementStatus LOCKED
  }
}

set placed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeram7_256x256" } {
    continue
  }
  set name [$inst getName]
  lassign [sram_role $inst] kind group plane
  set x [expr { $core_x0 + $strip + $plane * $column_pitch + $channel }]
  if { $group == "even" } {
    place_inside $name R0 $x [expr { $core_y1 - $pointer_height }]
  } else {
    place_inside $name MX $x $core_y0
  }
  incr placed
}
if { $placed != 10 } {
  utl::error FLW 12 "found $placed pointer SRAMs, not 10"
}

# Keep-out for the process and thermal monitor
set keepout_size 30.0
set keepout_x0 [expr { $core_x0 + ($core_x1 - $core_x0) / 3 - $keepout_size / 2 }]
set keepout_y0 [expr { $middle_y - $keepout_size / 2 }]
set keepout [list $keepout_x0 $keepout_y0 \
  [expr { $keepout_x0 + $keepout_size }] [expr { $keepout_y0 + $keepout_size }]]
set keepout_dbu [lmap value $keepout { expr { round($value * $dbu) } }]
odb::dbBlockage_create $block {*}$keepout_dbu
set tech [[ord::get_db] getTech]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_dbu
}

# Rows stop at the keep-out
lassign $keepout_dbu keepout_x0_dbu keepout_y0_dbu keepout_x1_dbu keepout_y1_dbu
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $keepout_y0_dbu || [$box yMin] >= $keepout_y1_dbu } {
    continue
  }
  set site [$row getSite]
  set spacing [$row getSpacing]
  set name [$row getName]
  set orientation [$row getOrient]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set west_sites [expr { ($keepout_x0_dbu - $x0) / $spacing }]
  set east_x0 [expr { $x0 + (($keepout_x1_dbu - $x0 + $spacing - 1) / $spacing) * $spacing }]
  set east_sites [expr { ($x1 - $east_x0) / $spacing }]
  odb::dbRow_destroy $row
  if { $west_sites > 0 } {
    odb::dbRow_create $block ${name}_west $site $x0 $y0 $orientation HORIZONTAL $west_sites \
      $spacing
  }
  if { $east_sites > 0 } {
    odb::dbRow_create $block ${name}_east $site $east_x0 $y0 $orientation HORIZONTAL \
      $east_sites $spacing
  }
}

# Prefix and cost SRAMs
# They form one row at mid-height east of the keep-out, prefix first since the bin
# accumulator in the west strip writes them, each with a pin channel on its west side.
set small_width 16.72
set small_height 21.6
set small_order {prefix even prefix odd cost even cost odd}
set small_y [expr { $middle_y - $small_height / 2 }]
set slot 0
foreach {kind group} $small_order {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "fakeram7_128x64" \
      && [lrange [sram_role $inst] 0 1] == [list $kind $group] } {
      lappend found [$inst getName]
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 13 "expected one $kind SRAM of the $group group, found [llength $found]"
  }
  set x [expr { [lindex $keepout 2] + $channel + $slot * ($small_width + $channel) }]
  place_inside [lindex $found 0] R0 $x $small_y
  incr slot
}

# Pins
proc port_bits { pattern } {
  lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

proc place_pin_row { names edge from to } {
  set step [expr { ($to - $from) / [llength $names] }]
  if { $step < 0.2 } {
    utl::error FLW 14 "pins [lindex $names 0] to [lindex $names end] are [format %.3f $step] um apart"
  }
  set position [expr { $from + $step / 2 }]
  foreach name $names {
    if { $edge == "west" } {
      place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size {0.5 0.024} \
        -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer M5 -location [list $position 0] -pin_size {0.024 0.5} \
        -force_to_die_boundary
    }
    set position [expr { $position + $step }]
  }
}

# West edge, bottom up: the lower bin's pixels, the control pins, the upper bin's pixels.
# The core reset sits beside the two ready outputs that it gates.
set control [concat [port_bits foot_data*] foot_valid foot_ready rst_n disp_tready \
  disp_tvalid disp_tlast [port_bits disp_tuser*]]
set pixels [port_bits disp_tdata*]
set control_height [expr { 0.48 * [llength $control] }]
set control_y0 [expr { $middle_y - $control_height / 2 }]
set control_y1 [expr { $middle_y + $control_height / 2 }]
place_pin_row [lrange $pixels 0 127] west [expr { $core_y0 + 1 }] $control_y0
place_pin_row $control west $control_y0 $control_y1
place_pin_row [lrange $pixels 128 255] west $control_y1 [expr { $core_y1 - 1 }]

# South edge, only where no SRAM stands: the west strip and the channel mouths.
# The register reset sits among the AXI4-Lite ready and valid outputs that it gates.
set registers [concat [port_bits axil_awaddr*] axil_awvalid [port_bits axil_wdata*] \
  [port_bits axil_wstrb*] axil_wvalid \
  axil_awready axil_wready reg_rst_n axil_arready axil_bvalid axil_rvalid \
  [port_bits axil_bresp*] axil_bready [port_bits axil_araddr*] axil_arvalid \
  [port_bits axil_rdata*] [port_bits axil_rresp*] axil_rready]
place_pin_row $registers south [expr { $core_x0 + 1 }] [expr { $core_x0 + $strip - 2 }]

proc mouth { column } {
  global core_x0 strip column_pitch channel
  set x0 [expr { $core_x0 + $strip + $column * $column_pitch }]
  list [expr { $x0 + 2.5 }] [expr { $x0 + $channel - 2.5 }]
}
place_pin_row [concat [port_bits res_tdata*] res_tvalid res_tready res_tlast] south {*}[mouth 0]
place_pin_row [port_bits scan_in*] south {*}[mouth 1]
place_pin_row {reg_phase clk scan_en} south {*}[mouth 2]
place_pin_row [port_bits scan_out*] south {*}[mouth 3]

set unplaced [lmap bterm [$block getBTerms] {
  if { [[lindex [$bterm getBPins] 0] getPlacementStatus] != "NONE" } { continue }
  $bterm getName
}]
if { [llength $unplaced] > 0 } {
  utl::error FLW 15 "pins without a place: $unplaced"
}

# Taps
set halo 2.0
tapcell -distance 25 -tapcell_master $tech_tap_cell -endcap_master $tech_tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# Rows too short for the tap placer get one tap at their west end
set tap_master [[ord::get_db] findMaster $tech_tap_cell]
set tap_x [dict create]
foreach inst [$block getInsts] {
  if { [$inst getMaster] == $tap_master } {
    lassign [$inst getLocation] x y
    dict lappend tap_x $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if { [dict exists $tap_x [$box yMin]] } {
    foreach x [dict get $tap_x [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set covered 1
      }
    }
  }
  if { !$covered } {
    set tap [odb::dbInst_create $block $tap_master [format "TAP_ROW_%d" $added]]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus FIRM
    incr added
  }
}
puts "taps added in short rows: $added"

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Report
set report [open $reports/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um" $die_width $die_height]
puts $report [format "core %.3f x %.3f um (%.0f um2)" \
  [expr { $core_x1 - $core_x0 }] [expr { $core_y1 - $core_y0 }] \
  [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]]
puts $report [format "west strip %.2f um, middle band %.2f um" $strip \
  [expr { $core_y1 - $core_y0 - 2 * $pointer_height }]]
puts $report [format "keep-out %.3f %.3f %.3f %.3f um" {*}$keepout]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts $report [format "%-48s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]]]
  }
}
close $report

check_macros
check_supplies
write_stage $::env(RESULTS)/2_floorplan.odb
