# Clock tree of a stage's database at one corner, or the hold cells that each stage added

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/net_names.tcl
source $::env(FLOW_DIR)/corner.tcl

proc area_um2 { master units } {
  expr { double([$master getWidth]) * [$master getHeight] / ($units * $units) }
}

proc open_report { path } {
  file mkdir [file dirname $path]
  return [open $path.partial w]
}

proc close_report { stream path } {
  close $stream
  file rename -force $path.partial $path
}

# Hold cells by the stage that added them
# Each database is opened apart from the session's own, and a cell belongs to the first stage
# whose database holds its instance name. The cells are those of the last database, so a cell
# that a later stage removed is counted only in the removed line.
proc measure_hold_stages { stages path } {
  set first_stage [dict create]
  set removed [dict create]
  set previous {}
  set last {}
  foreach {stage file} $stages {
    if { ![file exists $file] } {
      utl::error FLW 160 "no database $file for stage $stage"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    if { [$db getChip] == "NULL" } {
      utl::error FLW 161 "$file holds no design"
    }
    set cells [dict create]
    set block [[$db getChip] getBlock]
    set units [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [regexp {^HB[1-4]xp67_} [$master getName]] } {
        dict set cells [$inst getName] [list [$master getName] [area_um2 $master $units]]
      }
    }
    odb::dbDatabase_destroy $db
    dict for {name cell} $cells {
      if { ![dict exists $first_stage $name] } {
        dict set first_stage $name $stage
      }
    }
    dict for {name cell} $previous {
      if { ![dict exists $cells $name] } {
        dict incr removed $stage
      }
    }
    puts "$stage: [dict size $cells] hold cells in $file"
    set previous $cells
    set last $cells
  }
  if { [dict size $last] == 0 } {
    utl::error FLW 162 "no hold cells in the last database"
  }

  set rows [dict create]
  dict for {name cell} $last {
    lassign $cell master area
    set key [list [dict get $first_stage $name] $master]
    if { ![dict exists $rows $key] } {
      dict set rows $key [list 0 0.0]
    }
    lassign [dict get $rows $key] count total
    dict set rows $key [list [incr count] [expr { $total + $area }]]
  }
  set stream [open_report $path]
  puts $stream "hold cells of [lindex $stages end], by the stage that added them"
  puts $stream [format "%-8s %-24s %6s %10s" stage master count area_um2]
  set total_count 0
  set total_area 0.0
  foreach {stage file} $stages {
    foreach key [lsort [dict keys $rows [list $stage *]]] {
      lassign [dict get $rows $key] count area
      puts $stream [format "%-8s %-24s %6d %10.2f" {*}$key $count $area]
      incr total_count $count
      set total_area [expr { $total_area + $area }]
    }
  }
  puts $stream [format "%-8s %-24s %6d %10.2f" total all $total_count $total_area]
  foreach {stage file} $stages {
    if { [dict exists $removed $stage] } {
      puts $stream [format "removed at %-8s %6d" $stage [dict get $removed $stage]]
    }
  }
  close_report $stream $path
}

if { [info exists ::env(MEASURE_HOLD_STAGES)] } {
  set stages {}
  foreach item $::env(MEASURE_HOLD_STAGES) {
    if { ![regexp {^([A-Za-z0-9_]+)=(.+)$} $item -> stage file] } {
      utl::error FLW 163 "MEASURE_HOLD_STAGES item $item is not STAGE=DATABASE"
    }
    lappend stages $stage $file
  }
  if { [llength $stages] == 0 } {
    utl::error FLW 164 "MEASURE_HOLD_STAGES names no database"
  }
  measure_hold_stages $stages $::env(MEASURE_REPORT)
  exit
}

# Corner, database and wires
set corner $::env(MEASURE_CORNER)
if { $corner ni {SS FF} } {
  utl::error FLW 150 "MEASURE_CORNER is $corner, not SS or FF"
}
read_corner $corner
read_db $::env(MEASURE_DB)
rename_nets_apart
set ::clock_tree_built 1
read_mode func

set wires $::env(MEASURE_WIRES)
if { $wires in {placement global_routing} } {
  set_fitted_rc
  estimate_parasitics -$wires
} elseif { [file isfile $wires] } {
  utl::teeStringBegin
  read_spef -corner $corner $wires
  set spef_log [utl::teeStringEnd]
  if { [regexp {WARNING STA-[0-9]+} $spef_log] } {
    utl::error FLW 151 "$wires does not fit $::env(MEASURE_DB)"
  }
} else {
  utl::error FLW 152 "MEASURE_WIRES is $wires, not placement, global_routing or a SPEF file"
}

# The port budgets count from the clock arrivals, so the constraints are read again on the wires
read_mode func
set stage $::env(MEASURE_STAGE)
set path $::env(MEASURE_REPORT)
set stream [open_report $path]
puts $stream "clock tree of $::env(MEASURE_DB)"
puts $stream "stage $stage  corner $corner  wires $wires  mode func"

# Insertion delay
# The latency of a pin is that of its active edge, midway between the early and late arrivals
# with their derates, as the sign-off SDC procedures measure it. Clock gates are no sinks.
set latencies [::clock_arrival::latencies]
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst findITerm clk] != "NULL" } {
    lappend macro_pins [string map {\\ {}} [$inst getName]]/clk
  }
}
if { [llength $macro_pins] == 0 } {
  utl::error FLW 153 "no SRAM clock pins in $::env(MEASURE_DB)"
}

proc spread { values } {
  set count [llength $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / $count }]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  format "%5d %8.2f %8.2f %8.2f %8.2f" $count $mean $low $high [expr { $high - $low }]
}

puts $stream ""
puts $stream "Insertion delay (ps)"
puts $stream [format "%-8s %-10s %5s %8s %8s %8s %8s" clock pins count mean min max skew]
set pin_latency [dict create]
set sram_found 0
foreach clock {clk reg_clk} {
  if { ![dict exists $latencies $clock] } {
    utl::error FLW 154 "$clock reaches no register clock pin"
  }
  set groups [dict create all {} registers {} srams {}]
  dict for {pin corners} [dict get $latencies $clock] {
    if { ![dict exists $corners $corner] } {
      utl::error FLW 155 "[get_full_name $pin] has no $clock latency at $corner"
    }
    set latency [sta::time_sta_ui [dict get $corners $corner]]
    set name [get_full_name $pin]
    dict set pin_latency $clock $name $latency
    dict lappend groups all $latency
    if { $name in $macro_pins } {
      dict lappend groups srams $latency
      incr sram_found
    } else {
      dict lappend groups registers $latency
    }
  }
  if { [llength [dict get $groups registers]] == 0 } {
    utl::error FLW 156 "$clock reaches no register, only SRAMs"
  }
  foreach group {all registers srams} {
    if { [llength [dict get $groups $group]] > 0 } {
      puts $stream [format "%-8s %-10s %s" $clock $group [spread [dict get $groups $group]]]
    }
  }
}
if { $sram_found != [llength $macro_pins] } {
  utl::error FLW 157 "$sram_found of [llength $macro_pins] SRAM clock pins have a latency"
}

# Each pin's latency, to compare stages leaf by leaf
set pins_stream [open [file rootname $path]_pins.csv.partial w]
puts $pins_stream "clock,pin,latency_ps"
dict for {clock pins} $pin_latency {
  dict for {name latency} $pins {
    puts $pins_stream [format "%s,%s,%.3f" $clock $name $latency]
  }
}
close $pins_stream
file rename -force [file rootname $path]_pins.csv.partial [file rootname $path]_pins.csv

# Skew on the worst paths
# Only register-to-register checks count: a port's launch is its input delay, and an output
# delay's reference pin is no capture register. Each group is asked for three times the count,
# and the selection is refused if a group could have held more paths worse than the last one
# taken.
proc pin_latency_of { pin clock } {
  upvar #0 pin_latency known
  set name [get_full_name $pin]
  if { [dict exists $known $clock $name] } {
    return [dict get $known $clock $name]
  }
  # A clock gate's CLK pin, for a gating check
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $times $clock $::corner] } {
    utl::error FLW 158 "no $clock latency at $name"
  }
  return [sta::time_sta_ui [dict get $times $clock $::corner]]
}

proc clock_pin_of { instance } {
  upvar #0 clock_pins known
  set name [get_full_name $instance]
  if { ![info exists known($name)] } {
    set found {}
    foreach pin [get_pins -of_objects $instance] {
      if { [get_property $pin is_register_clock] } {
        lappend found $pin
      }
    }
    if { [llength $found] != 1 } {
      utl::error FLW 171 "$name has [llength $found] register clock pins"
    }
    set known($name) [lindex $found 0]
  }
  return $known($name)
}

proc median { values } {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr { $count / 2 }]
  if { $count % 2 } {
    return [lindex $sorted $middle]
  }
  expr { ([lindex $sorted [expr { $middle - 1 }]] + [lindex $sorted $middle]) / 2.0 }
}

set path_count 1000
puts $stream ""
puts $stream "Skew on the $path_count worst register-to-register paths (ps), capture less launch"
puts $stream "positive: the capture clock arrives later, which helps setup and costs hold"
puts $stream "tree: pin latencies as above; timed: the path's own clock arrivals with derates, before CRPR"
puts $stream [format "%-5s %5s %11s %11s %11s %11s %11s %11s %12s  %s" check paths worst_slack \
  tree_worst tree_median tree_min tree_max timed_worst timed_median "left out"]
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count [expr { 3 * $path_count }] \
    -endpoint_path_count 1]
  set kept {}
  set left_out [dict create]
  set group_size [dict create]
  set group_last [dict create]
  foreach end $ends {
    set group [get_full_name [get_property $end endpoint_clock]]
    dict incr group_size $group
    dict set group_last $group [get_property $end slack]
    set role [$end check_role]
    if { $role ne $check } {
      dict incr left_out $role
      continue
    }
    set start_path [[$end path] start_path]
    if { [[$start_path pin] is_top_level_port] } {
      dict incr left_out port
      continue
    }
    set launch_pin [clock_pin_of [[$start_path pin] instance]]
    set launch_clock [get_full_name [get_property $end startpoint_clock]]
    set capture_clock [get_full_name [get_property $end endpoint_clock]]
    set capture_pin [get_property $end endpoint_clock_pin]
    set tree [expr { [pin_latency_of $capture_pin $capture_clock] \
      - [pin_latency_of $launch_pin $launch_clock] }]

    # The launch edge is read from the path's tag, and its late (setup) or early (hold)
    # arrival at the launch register's clock pin from the timer
    set tag [$start_path tag]
    if { ![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } $tag -> tag_clock mark] \
      || $tag_clock ne $launch_clock } {
      utl::error FLW 159 "unexpected launch tag $tag at [get_full_name $launch_pin]"
    }
    set edge [expr { $mark eq "^" ? "rise" : "fall" }]
    set arrivals [::clock_arrival::edges [lindex [$launch_pin vertices] 0] $edge $delay]
    set key [list $launch_clock $corner $edge]
    if { ![dict exists $arrivals $key] } {
      utl::error FLW 170 "no $launch_clock $edge arrival at [get_full_name $launch_pin]"
    }
    set launch [sta::time_sta_ui [dict get $arrivals $key]]
    set timed [expr { [sta::time_sta_ui [$end target_clk_delay]] - $launch }]
    lappend kept [list [get_property $end slack] $tree $timed]
  }
  set kept [lrange [lsort -real -index 0 $kept] 0 [expr { $path_count - 1 }]]
  if { [llength $kept] < $path_count } {
    utl::error FLW 165 "only [llength $kept] register-to-register $check paths, left out: $left_out"
  }
  set last_slack [lindex $kept end 0]
  dict for {group size} $group_size {
    if { $size >= 3 * $path_count && [dict get $group_last $group] < $last_slack } {
      utl::error FLW 166 "group $group may hold more $check paths worse than $last_slack ps"
    }
  }
  set tree [lmap row $kept { lindex $row 1 }]
  set timed [lmap row $kept { lindex $row 2 }]
  set worst [expr { $check eq "setup" ? "min" : "max" }]
  set left [join [lmap {key value} $left_out { string cat $key " " $value }] ", "]
  puts $stream [format "%-5s %5d %11.1f %11.1f %11.1f %11.1f %11.1f %11.1f %12.1f  %s" $check \
    [llength $kept] [lindex $kept 0 0] [tcl::mathfunc::$worst {*}$tree] [median $tree] \
    [tcl::mathfunc::min {*}$tree] [tcl::mathfunc::max {*}$tree] \
    [tcl::mathfunc::$worst {*}$timed] [median $timed] $left]
}

# Tree cells
# The walk starts at the clk port and passes every cell that is not a clock sink: buffers,
# inverters, clock gates and any other logic.
set block [ord::get_db_block]
set gate_name [[register_clock_gate] getName]
set tree_cells [dict create]
set sinks [dict create]
set visited [dict create]

proc walk_clock { net } {
  upvar #0 tree_cells cells sinks sinks visited visited gate_name gate_name
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if { [$master isBlock] } {
      dict incr sinks SRAM
      continue
    }
    if { $name eq $gate_name } {
      set kind register_gate
    } elseif { [string match ICG* $master_name] } {
      set kind clock_gate
    } elseif { [string match BUF* $master_name] } {
      set kind buffer
    } elseif { [string match INV* $master_name] } {
      set kind inverter
    } elseif { [get_property [get_pins $name/[[$iterm getMTerm] getName]] is_register_clock] } {
      dict incr sinks [expr { [regexp {^(DLL|DHL)} $master_name] ? "latch" : "register" }]
      continue
    } else {
      set kind other_logic
    }
    if { [dict exists $visited $name] } {
      continue
    }
    dict set visited $name 1
    dict lappend cells $kind $master_name [area_um2 $master [[$inst getBlock] getDbUnitsPerMicron]]
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        walk_clock [$output getNet]
      }
    }
  }
}

set clock_port [$block findBTerm clk]
if { $clock_port == "NULL" || [$clock_port getNet] == "NULL" } {
  utl::error FLW 167 "no clk port net in $::env(MEASURE_DB)"
}
walk_clock [$clock_port getNet]
if { ![dict exists $tree_cells buffer] } {
  utl::error FLW 168 "no buffer below the clk port: the clock tree is not built"
}
if { ![dict exists $tree_cells register_gate] } {
  utl::error FLW 169 "the walk from the clk port does not reach the register clock gate"
}

puts $stream ""
puts $stream "Tree cells below the clk port"
puts $stream [format "%-20s %-24s %6s %10s" kind master count area_um2]
foreach kind {buffer inverter clock_gate register_gate other_logic} {
  if { ![dict exists $tree_cells $kind] } {
    continue
  }
  set rows [dict create]
  foreach {master area} [dict get $tree_cells $kind] {
    if { ![dict exists $rows $master] } {
      dict set rows $master [list 0 0.0]
    }
    lassign [dict get $rows $master] count total
    dict set rows $master [list [incr count] [expr { $total + $area }]]
  }
  set kind_count 0
  set kind_area 0.0
  foreach master [lsort [dict keys $rows]] {
    lassign [dict get $rows $master] count area
    puts $stream [format "%-20s %-24s %6d %10.2f" $kind $master $count $area]
    incr kind_count $count
    set kind_area [expr { $kind_area + $area }]
  }
  puts $stream [format "%-20s %-24s %6d %10.2f" $kind total $kind_count $kind_area]
}
puts $stream ""
set latency_pins 0
dict for {clock pins} $pin_latency {
  incr latency_pins [dict size $pins]
}
puts $stream [format "sinks reached: %s; pins with a latency: %d" \
  [join [lmap {kind count} $sinks { format "%d %s" $count $kind }] ", "] $latency_pins]
set sinks_reached [tcl::mathop::+ {*}[dict values $sinks]]
if { $sinks_reached != $latency_pins } {
  utl::error FLW 172 "the walk reaches $sinks_reached clock sinks and the timer $latency_pins"
}

close_report $stream $path
