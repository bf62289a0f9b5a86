# Per-layer wire R and C for estimation, fitted to OpenRCX on the routed block

package require math::linearalgebra

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/net_names.tcl
read_tech
read_db $::env(ROUTED_DB)
rename_nets_apart
set_estimate_rc
set_top_layer_rc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scene [sta::cmd_scene]
set layers $::tech_signal_layers
set cuts [lmap layer [lrange $layers 0 end-1] {
  [[$tech findLayer $layer] getUpperLayer] getName
}]
set out $::env(RC_DIR)

proc value_of { values key } {
  if { [dict exists $values $key] } {
    return [dict get $values $key]
  }
  return 0.0
}

proc pin_cap { name } {
  expr { 1e15 * [[sta::find_net $name] pin_capacitance $::scene max] }
}

proc wire_cap { name } {
  set net [sta::find_net $name]
  expr { 1e15 * ([$net capacitance $::scene max] - [$net pin_capacitance $::scene max]) }
}

# Platform values, per um in kohm and fF
set platform [dict create]
foreach layer $layers {
  set tech_layer [$tech findLayer $layer]
  dict set platform $layer [list [expr { 1e-9 * [est::layer_resistance $tech_layer $scene] }] \
    [expr { 1e9 * [est::layer_capacitance $tech_layer $scene] }]]
}
foreach cut $cuts {
  set resistance [est::layer_resistance [$tech findLayer $cut] $scene]
  dict set platform $cut [list [expr { 1e-3 * $resistance }] 0.0]
}
dict set platform signal [list [expr { 1e-9 * [est::wire_signal_resistance $scene] }] \
  [expr { 1e9 * [est::wire_signal_capacitance $scene] }]]
dict set platform clock [list [expr { 1e-9 * [est::wire_clk_resistance $scene] }] \
  [expr { 1e9 * [est::wire_clk_capacitance $scene] }]]

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/stixel.spef
# A SPEF that does not fit the database loses nets with a warning only
utl::teeStringBegin
read_spef $out/stixel.spef
set spef_log [utl::teeStringEnd]
if { [regexp {WARNING STA-[0-9]+} $spef_log] } {
  utl::error FLW 98 \
    "the SPEF does not fit the database: [lindex [split [string trim $spef_log] \n] 0]"
}

# Nets of the worst paths
# Post-clock-tree slack is judged at the 200 worst endpoints by extracted slack, and their paths
# run through the densest logic, the recursion lanes, where a wire has more neighbours than
# the average one. The nets that those paths drive are kept for the placement values below.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set endpoints [dict create]
set path_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 \
  -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  if { [dict exists $endpoints $endpoint] || [dict size $endpoints] >= 200 } {
    continue
  }
  dict set endpoints $endpoint 1
  foreach point [lrange [get_property $path_end points] 0 end-1] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] == "output" && [$pin net] != "NULL" } {
      dict set path_nets [get_full_name [$pin net]] 1
    }
  }
}
if { [dict size $endpoints] < 200 } {
  utl::error FLW 72 "only [dict size $endpoints] endpoints with a setup path"
}

# Routed nets
# Wire capacitance is the net's capacitance less its pins', with coupling grounded as the
# timer reads the SPEF. Resistance is the sum of the net's extracted segments, vias included.
# Lengths are the routed wire by layer without the line-end extensions, and vias are counted
# by cut layer.
proc routed_lengths { net } {
  set lengths [dict create]
  set result [dict create]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $piece] } {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        dict incr result [[[$via getBottomLayer] getUpperLayer] getName]
      } else {
        dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
      }
    }
  }
  dict for {layer length} $lengths {
    dict set result $layer [ord::dbu_to_microns $length]
  }
  return $result
}

proc metal_length { lengths } {
  set sum 0.0
  foreach layer $::layers {
    set sum [expr { $sum + [value_of $lengths $layer] }]
  }
  return $sum
}

set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
set nets [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL" \
    || [sta::find_net $name] == "NULL" } {
    continue
  }
  set kind signal
  if { [dict exists $clock_nets $name] || [$net getSigType] == "CLOCK" } {
    set kind clock
  }
  set lengths [routed_lengths $net]
  dict set nets $name [dict create kind $kind routed $lengths \
    length [metal_length $lengths] \
    capacitance [wire_cap $name] pins [pin_cap $name] \
    resistance [expr { [$net getTotalResistance] / 1000.0 }]]
}

# Global-route lengths by layer
# The guides stored with the routed database are what estimate_parasitics -global_routing
# reads, so they are loaded by one estimate with the platform's values.
estimate_parasitics -global_routing
# Entries of route_layer_lengths follow the technology's layer numbers, as dbu on a routing
# layer and as a via count on a cut layer.
dict for {name net} $nets {
  set per_layer [grt::route_layer_lengths [$block findNet $name]]
  set lengths [dict create]
  foreach layer [concat $layers $cuts] {
    set value [lindex $per_layer [[$tech findLayer $layer] getNumber]]
    if { $value > 0 } {
      dict set lengths $layer [expr { $layer in $cuts ? $value : [ord::dbu_to_microns $value] }]
    }
  }
  dict set nets $name guides $lengths
}

# Steiner lengths, horizontal and vertical
# estimate_parasitics -placement with 1 fF/um in one direction and none in the other gives
# each net's tree length in that direction as its wire capacitance.
foreach direction {horizontal vertical} unit {{1 1e-9} {1e-9 1}} {
  lassign $unit h_cap v_cap
  foreach kind {signal clock} {
    set_wire_rc -$kind -h_resistance 1e-9 -h_capacitance $h_cap -v_resistance 1e-9 \
      -v_capacitance $v_cap
  }
  estimate_parasitics -placement
  dict for {name net} $nets {
    dict set nets $name steiner $direction [wire_cap $name]
  }
}
set_estimate_rc
set_top_layer_rc

# Least squares over rows of {lengths target}, unweighted, so that long nets count most
proc least_squares { rows columns } {
  set size [llength $columns]
  set normal [math::linearalgebra::mkMatrix $size $size 0.0]
  set moment [math::linearalgebra::mkVector $size 0.0]
  foreach row $rows {
    lassign $row lengths target
    set x [lmap column $columns { value_of $lengths $column }]
    for { set i 0 } { $i < $size } { incr i } {
      lset moment $i [expr { [lindex $moment $i] + [lindex $x $i] * $target }]
      for { set j 0 } { $j < $size } { incr j } {
        lset normal $i $j [expr { [lindex $normal $i $j] + [lindex $x $i] * [lindex $x $j] }]
      }
    }
  }
  set result [dict create]
  foreach column $columns value [math::linearalgebra::solveGauss $normal $moment] {
    dict set result $column $value
  }
  return $result
}

# Per-layer fit
# Each routed signal net is a row, its length on each layer (routed or global-route) the
# columns and its extracted value the target. Resistance has a column for the vias of each cut
# layer too. A layer with under 1% of the signal wire or vias keeps the platform's value, and a
# layer in held keeps the value given there. Either is taken off the target.
proc fit_layers { source held } {
  set totals [dict create]
  dict for {name net} $::nets {
    if { [dict get $net kind] == "signal" } {
      dict for {layer value} [dict get $net $source] {
        dict set totals $layer [expr { [value_of $totals $layer] + $value }]
      }
    }
  }
  set result [dict create fitted {}]
  set fixed $held
  foreach group [list $::layers $::cuts] {
    set sum [tcl::mathop::+ {*}[lmap layer $group { value_of $totals $layer }]]
    foreach layer $group {
      dict set result shares $layer [expr { [value_of $totals $layer] / $sum }]
      if { [dict exists $held $layer] } {
        continue
      } elseif { [value_of $totals $layer] >= 0.01 * $sum } {
        dict lappend result fitted $layer
      } else {
        dict set fixed $layer [dict get $::platform $layer]
      }
    }
  }
  foreach quantity {resistance capacitance} index {0 1} {
    set columns [lmap layer [dict get $result fitted] {
      expr { $quantity == "resistance" || $layer in $::layers ? $layer : [continue] }
    }]
    set rows {}
    dict for {name net} $::nets {
      if { [dict get $net kind] != "signal" } {
        continue
      }
      set target [dict get $net $quantity]
      dict for {layer value} [dict get $net $source] {
        if { [dict exists $fixed $layer] } {
          set target [expr { $target - $value * [lindex [dict get $fixed $layer] $index] }]
        }
      }
      lappend rows [list [dict get $net $source] $target]
    }
    dict set result $quantity [least_squares $rows $columns]
  }
  foreach layer $::cuts {
    if { [dict exists $held $layer] } {
      dict set result resistance $layer [lindex [dict get $held $layer] 0]
    }
  }
  return $result
}

# The guides' via counts follow the routed ones loosely, so the via resistance fitted on the
# routed wire is held for the fit on the guides.
set routed [fit_layers routed {}]
set held [dict create]
foreach cut $cuts {
  if { [dict exists $routed resistance $cut] } {
    dict set held $cut [list [dict get $routed resistance $cut] 0.0]
  }
}
set fits [dict create routed $routed guides [fit_layers guides $held]]

# Wire values for placement estimates, by direction, fitted on the Steiner lengths
# Placement estimates have no vias. The routed vias' resistance, at the values fitted above,
# is taken off the target first, since it lies on the short stubs to the pins and adds no
# delay along the wire. The signal values are fitted on the nets of the worst paths only,
# since they serve the post-clock-tree timing and not the judged share of nets, which the
# layer values carry.
set wire_fit [dict create]
foreach kind {signal clock} {
  foreach quantity {resistance capacitance} {
    set rows {}
    dict for {name net} $nets {
      if { [dict get $net kind] != $kind \
        || ($kind == "signal" && ![dict exists $path_nets $name]) } {
        continue
      }
      set target [dict get $net $quantity]
      if { $quantity == "resistance" } {
        foreach cut $cuts {
          set resistance [value_of [dict get $routed resistance] $cut]
          if { $resistance == 0.0 } {
            set resistance [lindex [dict get $platform $cut] 0]
          }
          set target [expr { $target - [value_of [dict get $net routed] $cut] * $resistance }]
        }
      }
      lappend rows [list [dict get $net steiner] $target]
    }
    dict set wire_fit $kind $quantity [least_squares $rows {horizontal vertical}]
  }
}

# Direct fit of the judged share
# Least squares weights the long nets most and centres the total, while the specification
# counts the nets over 20 um one by one, each within 15% on net capacitance. From the
# least-squares values, each column is stepped in turn by 1% of its value, over -20% to +25%,
# to wherever the most nets come within 15%, until a whole round changes nothing.
proc judged_rows { source columns kind } {
  set rows {}
  dict for {name net} $::nets {
    if { [dict get $net length] <= 20.0 || ($kind != "all" && [dict get $net kind] != $kind) } {
      continue
    }
    set lengths [lmap column $columns { value_of [dict get $net $source] $column }]
    lappend rows [list $lengths [dict get $net pins] \
      [expr { [dict get $net capacitance] + [dict get $net pins] }]]
  }
  return $rows
}

proc judged_count { rows values } {
  set count 0
  foreach row $rows {
    lassign $row lengths estimate extracted
    foreach length $lengths value $values {
      set estimate [expr { $estimate + $length * $value }]
    }
    if { abs($estimate / $extracted - 1.0) <= 0.15 } {
      incr count
    }
  }
  return $count
}

proc search_values { rows start free } {
  set values $start
  set best [judged_count $rows $values]
  for { set round 0 } { $round < 10 } { incr round } {
    set changed 0
    foreach index $free {
      set base [lindex $values $index]
      for { set step -20 } { $step <= 25 } { incr step } {
        set trial [lreplace $values $index $index [expr { $base * (1.0 + 0.01 * $step) }]]
        set count [judged_count $rows $trial]
        if { $count > $best } {
          set best $count
          set values $trial
          set changed 1
        }
      }
    }
    if { !$changed } {
      break
    }
  }
  return [list $values $best [llength $rows]]
}

proc direct_fit { fit source } {
  set start {}
  set free {}
  foreach layer $::layers {
    if { [dict exists $fit capacitance $layer] } {
      lappend free [llength $start]
      lappend start [dict get $fit capacitance $layer]
    } else {
      lappend start [lindex [dict get $::platform $layer] 1]
    }
  }
  lassign [search_values [judged_rows $source $::layers all] $start $free] values count judged
  foreach layer $::layers value $values {
    if { [dict exists $fit capacitance $layer] } {
      dict set fit capacitance $layer $value
    }
  }
  return [list $fit $count $judged]
}

lassign [direct_fit [dict get $fits guides] guides] direct direct_count judged_nets
dict set fits direct $direct
# The same search on each net's routed lengths bounds what any per-layer values can reach on
# this route, since no length estimate comes nearer the wire than the wire itself.
lassign [direct_fit [dict get $fits routed] routed] bound bound_count -

# Fitted values
# The layer values written are those of the direct fit on the global-route lengths, because
# those are the lengths that estimate_parasitics -global_routing multiplies. Resistance is the
# least-squares fit, since delay follows the whole wire. The fits on the routed wire are
# reported beside them.
set chosen [dict get $fits direct]
foreach quantity {resistance capacitance} {
  set values [dict get $chosen $quantity]
  foreach kind {signal clock} {
    dict for {direction value} [dict get $wire_fit $kind $quantity] {
      dict set values "$kind $direction" $value
    }
  }
  dict for {layer value} $values {
    if { $value <= 0 } {
      utl::error FLW 71 "the $quantity fitted for $layer is not positive ($value)"
    }
  }
}
set commit [exec git rev-parse --short HEAD]
if { [exec git status --porcelain --untracked-files=no] != "" } {
  append commit " with local changes"
}
set stream [open $out/layer_rc.tcl w]
puts $stream "# Wire R (kohm/um, kohm a via) and C (fF/um) of stixel, fitted to OpenRCX"
set source_db [string map [list [pwd]/ ""] $::env(ROUTED_DB)]
puts $stream "# Written by scripts/fit_rc.tcl (make rc-fit) on\
  [clock format [clock seconds] -format %Y-%m-%d -gmt 1] at commit $commit"
puts $stream "# from $source_db."
puts $stream "# Source it after the platform's setRC.tcl, whose values stand for the layers\
  not listed."
puts $stream ""
foreach layer $layers {
  if { $layer in [dict get $chosen fitted] } {
    puts $stream [format "set_layer_rc -layer %s -resistance %.4e -capacitance %.4e" $layer \
      [dict get $chosen resistance $layer] [dict get $chosen capacitance $layer]]
  }
}
foreach cut $cuts {
  if { [dict exists $chosen resistance $cut] } {
    puts $stream [format "set_layer_rc -via %s -resistance %.4e" $cut \
      [dict get $chosen resistance $cut]]
  }
}
foreach kind {signal clock} {
  set values {}
  foreach quantity {resistance capacitance} {
    foreach direction {horizontal vertical} {
      lappend values [dict get $wire_fit $kind $quantity $direction]
    }
  }
  puts $stream [format "set_wire_rc -%s -h_resistance %.4e -v_resistance %.4e \\" \
    $kind {*}[lrange $values 0 1]]
  puts $stream [format "  -h_capacitance %.4e -v_capacitance %.4e" {*}[lrange $values 2 3]]
}
close $stream

# Estimates against extraction
# RC_FILE can name other values to judge, such as the platform's own setRC.tcl.
source $::env(RC_FILE)
foreach method {global_routing placement} {
  estimate_parasitics -$method
  dict for {name net} $nets {
    dict set nets $name $method [wire_cap $name]
  }
}

set stream [open $out/nets.csv w]
puts $stream [join [concat {net kind length_um} $layers \
  {pins_ff extracted_ff global_routing_ff placement_ff}] ,]
set counts [dict create]
set errors {}
dict for {name net} $nets {
  set row [list $name [dict get $net kind] [format %.3f [dict get $net length]]]
  foreach layer $layers {
    lappend row [format %.3f [value_of [dict get $net routed] $layer]]
  }
  foreach key {pins capacitance global_routing placement} {
    lappend row [format %.4f [dict get $net $key]]
  }
  puts $stream [join $row ,]
  if { [dict get $net length] <= 20.0 } {
    continue
  }
  set extracted [dict get $net capacitance]
  set pins [dict get $net pins]
  lappend errors [expr { [dict get $net global_routing] / $extracted - 1.0 }]
  foreach group [list [dict get $net kind] all] {
    dict incr counts "$group judged"
    foreach method {global_routing placement} {
      set estimate [dict get $net $method]
      if { abs($estimate / $extracted - 1.0) <= 0.15 } {
        dict incr counts "$group $method wire"
      }
      if { abs(($estimate + $pins) / ($extracted + $pins) - 1.0) <= 0.15 } {
        dict incr counts "$group $method net"
      }
    }
  }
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

proc count { key } {
  if { [dict exists $::counts $key] } {
    return [dict get $::counts $key]
  }
  return 0
}

proc share { part whole } {
  if { $whole == 0 } {
    return "none"
  }
  format "%d (%.1f%%)" $part [expr { 100.0 * $part / $whole }]
}

proc fitted_value { fit quantity layer scale digits } {
  if { ![dict exists $fit $quantity $layer] } {
    return "-"
  }
  format %.${digits}f [expr { $scale * [dict get $fit $quantity $layer] }]
}

set report [open $out/rc_fit.rpt w]
proc say { text } {
  puts $text
  puts $::report $text
}

say "Wire R and C fitted to OpenRCX on [file tail $::env(ROUTED_DB)],\
  [dict size $nets] routed nets (R in ohm/um or ohm a via, C in fF/um)"
say ""
set widths {7 7 7 7 7 7 7 7 7 7 7}
say [rule $widths]
say [line $widths {Layer Share R R R C C C C C Share}]
say [line $widths {"" guides guides routed stock direct guides routed bound stock routed}]
say [rule $widths]
foreach layer [concat $layers $cuts] {
  lassign [dict get $platform $layer] resistance capacitance
  set values [list $layer [format %.1f%% [expr { 100 * [dict get $chosen shares $layer] }]] \
    [fitted_value $chosen resistance $layer 1000 1] \
    [fitted_value $routed resistance $layer 1000 1] \
    [format %.1f [expr { 1000 * $resistance }]]]
  if { $layer in $layers } {
    lappend values [fitted_value $chosen capacitance $layer 1 4] \
      [fitted_value [dict get $fits guides] capacitance $layer 1 4] \
      [fitted_value $routed capacitance $layer 1 4] \
      [fitted_value $bound capacitance $layer 1 4] [format %.4f $capacitance]
  } else {
    lappend values "" "" "" "" ""
  }
  lappend values [format %.1f%% [expr { 100 * [dict get $routed shares $layer] }]]
  say [line $widths $values]
}
say [rule $widths]
say "C direct: searched for the most nets within 15% on global-route lengths, $direct_count of\
  $judged_nets by the layer sums"
say "C guides, C routed: least squares on global-route and on routed lengths"
say "C bound: searched as C direct on routed lengths, $bound_count of $judged_nets\
  ([format %.1f [expr { 100.0 * $bound_count / max($judged_nets, 1) }]]%), the most that\
  per-layer values reach on this route"
say ""

say "Wire values for placement estimates, fitted on Steiner lengths, the signal values on the\
  [dict size $path_nets] nets of the [dict size $endpoints] worst paths"
say ""
set widths {7 10 7 7 7 7}
say [rule $widths]
say [line $widths {Nets Direction R R C C}]
say [line $widths {"" "" fitted stock fitted stock}]
say [rule $widths]
foreach kind {signal clock} {
  lassign [dict get $platform $kind] resistance capacitance
  foreach direction {horizontal vertical} {
    say [line $widths [list $kind $direction \
      [format %.1f [expr { 1000 * [dict get $wire_fit $kind resistance $direction] }]] \
      [format %.1f [expr { 1000 * $resistance }]] \
      [format %.4f [dict get $wire_fit $kind capacitance $direction]] [format %.4f $capacitance]]]
  }
}
say [rule $widths]
say ""

set errors [lsort -real $errors]
proc percentile { values share } {
  lindex $values [expr { int($share * ([llength $values] - 1) + 0.5) }]
}
set widths {42 16 16}
say "Estimates with [file tail $::env(RC_FILE)] against extraction, nets over 20 um"
say ""
say [rule $widths]
say [line $widths {"" "Global route" "Placement"}]
say [rule $widths]
foreach group {all signal clock} {
  set judged [count "$group judged"]
  say [line $widths [list "$group nets" $judged $judged]]
  foreach measure {wire net} {
    say [line $widths [list "  $measure capacitance within 15%" \
      [share [count "$group global_routing $measure"] $judged] \
      [share [count "$group placement $measure"] $judged]]]
  }
}
if { [llength $errors] > 0 } {
  say [line $widths [list "wire capacitance error, median" \
    [format %+.1f%% [expr { 100 * [percentile $errors 0.5] }]]]]
  say [line $widths [list "wire capacitance error, 5th to 95th" \
    [format "%+.1f%% %+.1f%%" [expr { 100 * [percentile $errors 0.05] }] \
      [expr { 100 * [percentile $errors 0.95] }]]]]
}
say [rule $widths]
say ""

# Requirement
# The specification judges net capacitance, the pins' own included, from the global-route
# estimate. Wire capacitance alone is reported beside it, because on short nets the pins can
# hide a wrong wire value.
set judged [count "all judged"]
if { $judged == 0 } {
  say "RC FIT FAIL: no routed net over 20 um"
  close $report
  exit 1
}
set share [expr { 100.0 * [count "all global_routing net"] / $judged }]
set wire_share [expr { 100.0 * [count "all global_routing wire"] / $judged }]
set result [format "%.1f%% of nets within 15%% on net capacitance (wire alone %.1f%%),\
  90%% required" $share $wire_share]
if { $share < 90.0 } {
  say "RC FIT FAIL: $result"
  close $report
  exit 1
}
say "RC FIT PASS: $result"
close $report
