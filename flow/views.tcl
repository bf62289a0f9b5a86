# Timing view or resolved constraints of stixel at one corner and mode, and the abstract
#
# With several corners in one session, a generated clock's latency mixes them, and a fast
# view written there takes the slow clock-to-output. Each Liberty view is therefore written
# in a session of its own (VIEW_CORNER, VIEW_MODE), from the final database and its SPEF.
# The view's constraints leave out values that a second read of the SDC would not take
# back, so VIEW_PART names what the session writes: the model, the early model (from the
# cells' early pin capacitances, for hold), or the resolved constraints (and, at SS in func,
# the abstract).

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corner.tcl

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set part $::env(VIEW_PART)
if { $corner ni {SS TT FF} || $mode ni {func shift} || $part ni {model early constraints} } {
  utl::error FLW 130 "VIEW_CORNER $corner, VIEW_MODE $mode and VIEW_PART $part: expected\
    SS, TT or FF, func or shift, and model, early or constraints"
}
set views $::env(VIEWS_DIR)
set results $::env(RESULTS)

read_corner $corner [expr { $part == "early" ? "early" : "nominal" }]
read_db $results/6_final.odb
utl::teeStringBegin
read_spef -corner $corner $results/6_final.spef
set spef_log [utl::teeStringEnd]
if { [regexp {WARNING STA-[0-9]+} $spef_log] } {
  utl::error FLW 131 "the SPEF does not fit the database"
}
set ::clock_tree_built 1

if { $part in {model early} } {
  # Timing view
  # A view holds nominal delays, since the integrating level applies its own derates and
  # uncertainty to the view's arcs. The model also counts the clock port's driving cell into
  # every arc from that port, and adds each table's load to the output's set_load, which the
  # parent then adds again. The view is therefore written from a copy of the SDC without
  # set_timing_derate, set_clock_uncertainty, set_driving_cell and set_load.
  set stream [open $::env(SDC_FILE)]
  set text [read $stream]
  close $stream
  foreach command {set_timing_derate set_clock_uncertainty set_driving_cell set_load} {
    if { [regsub -all -line "^$command .*\$" $text {} text] == 0 } {
      utl::error FLW 132 "no $command line in $::env(SDC_FILE)"
    }
  }
  set view_sdc $views/work/stixel_${mode}_${corner}_$part.sdc
  file mkdir [file dirname $view_sdc]
  set stream [open $view_sdc w]
  puts -nonewline $stream $text
  close $stream
  set ::env(SDC_FILE) $view_sdc
  read_mode $mode
  check_endpoints

  # A Liberty model relates every arc to a clock port, and write_timing_model leaves out any
  # port whose registers a clock generated inside the block captures or launches. reg_clk is
  # therefore taken out for the view, so the AXI4-Lite ports and reg_rst_n are timed from clk
  # through the register clock gate, its latency included. Which clk edges the gate passes is
  # the integrating level's constraint.
  delete_generated_clock [get_clocks reg_clk]
  set name stixel_${mode}_$corner[expr { $part == "early" ? "_early" : "" }]
  write_timing_model -library_name $name -cell_name stixel $views/$name.lib
}

if { $part == "constraints" } {
  # Constraints of the mode, resolved at this corner
  read_mode $mode
  check_endpoints
  write_sdc -digits 3 $views/stixel_${mode}_$corner.sdc
}

# Abstract, once
# The bloated abstract covers every layer that the block uses over the whole block. The chip
# places its monitor in the keep-out, so every layer on which the block has no shape inside
# the keep-out (M1 to M5 and the implants) is opened there, as four rectangles around it.
# Which layers those are comes from an exact abstract written without the keep-out's own
# routing obstructions.
if { $part == "constraints" && $corner == "SS" && $mode == "func" } {
  set block [ord::get_db_block]
  set blockages [$block getBlockages]
  if { [llength $blockages] != 1 } {
    utl::error FLW 133 "expected one placement blockage (the keep-out), found [llength $blockages]"
  }
  set box [[lindex $blockages 0] getBBox]
  set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    ord::dbu_to_microns $value
  }]
  lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1

  foreach obstruction [$block getObstructions] {
    set obstruction_box [$obstruction getBBox]
    if { [$obstruction_box xMin] == [$box xMin] && [$obstruction_box yMin] == [$box yMin] \
      && [$obstruction_box xMax] == [$box xMax] && [$obstruction_box yMax] == [$box yMax] } {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef -bloat_factor 0 $views/work/stixel_exact.lef
  set occupied [dict create]
  set layer ""
  set stream [open $views/work/stixel_exact.lef]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*LAYER (\S+) ;} $line -> layer] } {
      continue
    }
    if { [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1] \
      && $x0 < $keepout_x1 && $x1 > $keepout_x0 && $y0 < $keepout_y1 && $y1 > $keepout_y0 } {
      dict set occupied $layer 1
    }
  }
  close $stream

  write_abstract_lef -bloat_occupied_layers $views/work/stixel_bloated.lef
  set stream [open $views/work/stixel_bloated.lef]
  set lines [split [read $stream] \n]
  close $stream
  set opened {}
  set in_obstructions 0
  set layer_open 0
  set output {}
  foreach line $lines {
    if { [regexp {^\s*OBS$} $line] } {
      set in_obstructions 1
    }
    if { $in_obstructions && [regexp {^\s*LAYER (\S+) ;} $line -> layer] } {
      set layer_open [expr { ![dict exists $occupied $layer] }]
    }
    if { $in_obstructions && $layer_open \
      && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1] \
      && $x0 <= $keepout_x0 && $y0 <= $keepout_y0 && $x1 >= $keepout_x1 && $y1 >= $keepout_y1 } {
      foreach rectangle [list [list $x0 $y0 $keepout_x0 $y1] [list $keepout_x1 $y0 $x1 $y1] \
        [list $keepout_x0 $y0 $keepout_x1 $keepout_y0] [list $keepout_x0 $keepout_y1 $keepout_x1 $y1]] {
        lappend output "${indent}RECT [join $rectangle] ;"
      }
      lappend opened $layer
      continue
    }
    lappend output $line
  }
  if { [llength $opened] == 0 } {
    utl::error FLW 134 "no layer of the abstract was opened over the keep-out"
  }
  puts "abstract opened over the keep-out on [lsort -unique $opened]"
  set stream [open $views/stixel.lef w]
  puts -nonewline $stream [join $output \n]
  close $stream
}
