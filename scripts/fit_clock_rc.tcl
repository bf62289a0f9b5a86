# Clock-net wire values for placement estimates, fitted to global route's estimate of the tree
# It runs from the repository in the stages' environment, with CLOCK_RC_DB (a global-route
# database with its guides), CLOCK_RC_RUN (the run's number), CLOCK_RC_FILE and CLOCK_RC_DIR.

source $::env(FLOW_DIR)/common.tcl
read_corners
read_db $::env(CLOCK_RC_DB)
set ::clock_tree_built 1
read_mode func
set_fitted_rc
if { ![grt::have_routes] } {
  utl::error FLW 180 "$::env(CLOCK_RC_DB) holds no global routes"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scene [sta::cmd_scene]
set out $::env(CLOCK_RC_DIR)
file mkdir $out

# Tree nets
# The placement estimate gives the -clock values only to the nets between tree cells. A net
# that reaches a register's clock pin takes the signal values, so the leaf nets stay out of
# the fit.
set registers [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict set registers [get_full_name $pin] 1
}
set trunk {}
set leaves 0
foreach net [sta::find_all_clk_nets] {
  set leaf 0
  foreach iterm [$net getITerms] {
    if { [dict exists $registers [string map {\\ {}} [$iterm getName]]] } {
      set leaf 1
      break
    }
  }
  if { $leaf } {
    incr leaves
  } else {
    lappend trunk $net
  }
}
if { [llength $trunk] == 0 } {
  utl::error FLW 181 "no clock nets between tree cells"
}

proc wire_cap { net } {
  set net [sta::find_net [$net getName]]
  expr { 1e15 * ([$net capacitance $::scene max] - [$net pin_capacitance $::scene max]) }
}

proc estimate_trunk { } {
  foreach net $::trunk {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}

proc set_clock_rc { values } {
  lassign $values h_resistance v_resistance h_capacitance v_capacitance
  set_wire_rc -clock -h_resistance $h_resistance -v_resistance $v_resistance \
    -h_capacitance $h_capacitance -v_capacitance $v_capacitance
}

# Register clock arrivals, {corner clock pin} to ps
# With both corners in one session the FF view of reg_clk takes the SS delays up to its gate,
# so reg_clk is compared at SS only.
proc arrivals { } {
  read_mode func
  set found [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        if { $clock == "reg_clk" && $corner == "FF" } {
          continue
        }
        dict set found [list $corner $clock [get_full_name $pin]] [sta::time_sta_ui $time]
      }
    }
  }
  return $found
}

proc percentile { values share } {
  lindex $values [expr { int($share * ([llength $values] - 1) + 0.5) }]
}

# Global route less placement at each corner: {corner {median 5th 95th count}}
proc differences { placement } {
  set values [dict create]
  dict for {key time} $::reference {
    if { ![dict exists $placement $key] } {
      utl::error FLW 182 "no placement arrival at [lindex $key 2]"
    }
    dict lappend values [lindex $key 0] [expr { $time - [dict get $placement $key] }]
  }
  set result [dict create]
  foreach corner {SS FF} {
    set sorted [lsort -real [dict get $values $corner]]
    set squares 0.0
    foreach value $sorted {
      set squares [expr { $squares + $value * $value }]
    }
    dict set result $corner [list [percentile $sorted 0.5] [percentile $sorted 0.05] \
      [percentile $sorted 0.95] [llength $sorted] [expr { $squares / [llength $sorted] }]]
  }
  return $result
}

# Hold at the tree sees the spread of the differences, since an even shift moves launch and
# capture alike and the port budgets count from the mean. The 5th-to-95th width is therefore
# weighed with the median.
proc score { differences } {
  set sum 0.0
  foreach corner {SS FF} {
    lassign [dict get $differences $corner] median low high
    set sum [expr { $sum + ($high - $low) ** 2 + $median ** 2 }]
  }
  return $sum
}

# Global route
estimate_parasitics -global_routing
set reference [arrivals]
set nets [dict create]
foreach net $trunk {
  set per_layer [grt::route_layer_lengths $net]
  set resistance 0.0
  set lengths [dict create]
  foreach layer [concat $::tech_signal_layers M8 M9] {
    set tech_layer [$tech findLayer $layer]
    set length [ord::dbu_to_microns [lindex $per_layer [$tech_layer getNumber]]]
    dict set lengths $layer $length
    set resistance [expr { $resistance \
      + 1e-6 * $length * [est::layer_resistance $tech_layer $scene] }]
    set cut [$tech_layer getUpperLayer]
    if { $cut != "NULL" && [$cut getType] == "CUT" } {
      set vias [lindex $per_layer [$cut getNumber]]
      dict set lengths [$cut getName] $vias
      set resistance [expr { $resistance + $vias * [est::layer_resistance $cut $scene] }]
    }
  }
  dict set nets [$net getName] [dict create guides $lengths capacitance [wire_cap $net] \
    resistance [expr { $resistance / 1000.0 }]]
}

# Steiner lengths, horizontal and vertical, from a unit capacitance in one direction
estimate_parasitics -placement
foreach direction {horizontal vertical} unit {{1 1e-9} {1e-9 1}} {
  set_clock_rc [list 1e-9 1e-9 {*}$unit]
  estimate_trunk
  foreach net $trunk {
    dict set nets [$net getName] $direction [wire_cap $net]
  }
}

# Placement estimate with the values of the layer fit
set_fitted_rc
estimate_parasitics -placement
set stream [open $::env(FLOW_DIR)/layer_rc.tcl]
set layer_text [read $stream]
close $stream
set pattern {set_wire_rc -clock -h_resistance (\S+) -v_resistance (\S+) \\\s+}
append pattern {-h_capacitance (\S+) -v_capacitance (\S+)}
if { ![regexp $pattern $layer_text -> h_resistance v_resistance h_capacitance v_capacitance] } {
  utl::error FLW 185 "no clock wire values in layer_rc.tcl"
}
set stock [list $h_resistance $v_resistance $h_capacitance $v_capacitance]
set before [differences [arrivals]]

# Least squares on the Steiner lengths
# Each tree net is a row. Capacitance is global route's wire capacitance and resistance the
# guides' layer lengths and vias at the layer values, as the global-route estimate takes them.
proc fit_directions { quantity } {
  set hh 0.0
  set hv 0.0
  set vv 0.0
  set ht 0.0
  set vt 0.0
  dict for {name net} $::nets {
    set h [dict get $net horizontal]
    set v [dict get $net vertical]
    set target [dict get $net $quantity]
    set hh [expr { $hh + $h * $h }]
    set hv [expr { $hv + $h * $v }]
    set vv [expr { $vv + $v * $v }]
    set ht [expr { $ht + $h * $target }]
    set vt [expr { $vt + $v * $target }]
  }
  set determinant [expr { $hh * $vv - $hv * $hv }]
  if { $determinant <= 0 } {
    utl::error FLW 183 "the $quantity fit is singular"
  }
  list [expr { ($ht * $vv - $vt * $hv) / $determinant }] \
    [expr { ($vt * $hh - $ht * $hv) / $determinant }]
}
set fitted [concat [fit_directions resistance] [fit_directions capacitance]]
foreach value $fitted {
  if { $value <= 0 } {
    utl::error FLW 184 "a fitted clock wire value is not positive ($fitted)"
  }
}

# Arrival search
# Equal totals leave the arrivals apart, since the guides' detours and vias do not spread
# evenly over the tree. Each of the four fitted values is scaled in turn over a grid, a coarse
# round and then a fine one, to where the score above is least.
proc scaled { values scales } {
  lmap value $values scale $scales { expr { $value * $scale } }
}

proc evaluate { values } {
  set_clock_rc $values
  estimate_trunk
  differences [arrivals]
}

set trials [open $out/clock_rc_trials.txt w]
puts $trials [format "%6s %6s %6s %6s  %7s %7s %7s %7s  %7s %7s %7s %7s" h_R v_R h_C v_C \
  SS_med SS_5th SS_95th SS_rms FF_med FF_5th FF_95th FF_rms]
proc record { scales result } {
  set row [lmap scale $scales { format %6.3f $scale }]
  foreach corner {SS FF} {
    lassign [dict get $result $corner] median low high count square
    lappend row [format "%7.2f %7.2f %7.2f %7.2f" $median $low $high [expr { sqrt($square) }]]
  }
  puts $::trials [join $row " "]
  flush $::trials
}

set scales {1.0 1.0 1.0 1.0}
set best_result [evaluate $fitted]
record $scales $best_result
set best [score $best_result]
foreach grid {{0.7 0.8 0.9 1.1 1.2} {0.95 1.05}} {
  foreach index {0 1 2 3} {
    set base $scales
    foreach factor $grid {
      set trial [lreplace $base $index $index [expr { [lindex $base $index] * $factor }]]
      set result [evaluate [scaled $fitted $trial]]
      record $trial $result
      if { [score $result] < $best } {
        set best [score $result]
        set best_result $result
        set scales $trial
      }
    }
  }
}
close $trials
set chosen [scaled $fitted $scales]

# Clock values
set commit [exec git rev-parse --short HEAD]
if { [exec git status --porcelain --untracked-files=no] != "" } {
  append commit " with local changes"
}
set stream [open $::env(CLOCK_RC_FILE) w]
puts $stream "# Placement-estimate clock wire R (kohm/um) and C (fF/um), fitted to global route"
puts $stream "# Written by scripts/fit_clock_rc.tcl on\
  [clock format [clock seconds] -format %Y-%m-%d -gmt 1] at commit $commit"
puts $stream "# from [file tail $::env(CLOCK_RC_DB)] of run $::env(CLOCK_RC_RUN)."
puts $stream "# Source it after layer_rc.tcl, whose clock values it replaces."
puts $stream ""
puts $stream [format "set_wire_rc -clock -h_resistance %.4e -v_resistance %.4e \\" \
  {*}[lrange $chosen 0 1]]
puts $stream [format "  -h_capacitance %.4e -v_capacitance %.4e" {*}[lrange $chosen 2 3]]
close $stream

# Report
set report [open $out/clock_rc.rpt w]
proc say { text } {
  puts $text
  puts $::report $text
}

set totals [dict create]
proc add { key value } {
  dict set ::totals $key [expr { ([dict exists $::totals $key] ? [dict get $::totals $key] : 0.0) \
    + $value }]
}
dict for {name net} $nets {
  dict for {layer value} [dict get $net guides] {
    add $layer $value
  }
  foreach key {horizontal vertical capacitance resistance} {
    add $key [dict get $net $key]
  }
}
say "Clock tree of [file tail $::env(CLOCK_RC_DB)]: [llength $trunk] nets between tree cells,\
  $leaves leaf nets (signal values, not fitted)"
say ""
say "Tree nets, global-route guides"
foreach layer [concat $::tech_signal_layers M8 M9] {
  if { [dict get $totals $layer] > 0 } {
    say [format "  %-3s %9.1f um" $layer [dict get $totals $layer]]
  }
}
foreach layer [concat $::tech_signal_layers M8 M9] {
  set cut [[$tech findLayer $layer] getUpperLayer]
  if { $cut != "NULL" && [dict exists $totals [$cut getName]] \
    && [dict get $totals [$cut getName]] > 0 } {
    say [format "  %-3s %9d vias" [$cut getName] [expr { int([dict get $totals [$cut getName]]) }]]
  }
}
say [format "  Steiner %.1f um horizontal, %.1f um vertical" [dict get $totals horizontal] \
  [dict get $totals vertical]]
say [format "  wire capacitance %.1f fF, guide resistance %.1f kohm" \
  [dict get $totals capacitance] [dict get $totals resistance]]
say ""
say [format "%-26s %11s %11s %11s %11s" "" "h R kohm/um" "v R kohm/um" "h C fF/um" "v C fF/um"]
say [format "%-26s %11.4e %11.4e %11.4e %11.4e" "layer fit" {*}$stock]
say [format "%-26s %11.4e %11.4e %11.4e %11.4e" "least squares" {*}$fitted]
say [format "%-26s %11.4e %11.4e %11.4e %11.4e" chosen {*}$chosen]
say ""
say "Global-route arrival less placement arrival at the register clock pins (ps)"
say [format "%-14s %-3s %6s %8s %8s %8s %8s" values corner pins median 5th 95th rms]
foreach label {"layer fit" chosen} result [list $before $best_result] {
  foreach corner {SS FF} {
    lassign [dict get $result $corner] median low high count square
    say [format "%-14s %-3s %6d %8.2f %8.2f %8.2f %8.2f" $label $corner $count $median $low \
      $high [expr { sqrt($square) }]]
  }
}
close $report
