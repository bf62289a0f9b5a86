# Hold slack that each hold cell of the final database leaves, at one corner

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/net_names.tcl
source $::env(FLOW_DIR)/corner.tcl

set corner $::env(HOLD_CORNER)
if { $corner ni {SS FF} } {
  utl::error FLW 120 "HOLD_CORNER is $corner, not SS or FF"
}
read_corner $corner

read_db $::env(HOLD_DB)
rename_nets_apart
set ::clock_tree_built 1
utl::teeStringBegin
read_spef -corner $corner $::env(HOLD_SPEF)
set spef_log [utl::teeStringEnd]
if { [regexp {WARNING STA-[0-9]+} $spef_log] } {
  utl::error FLW 121 "the SPEF does not fit the database"
}

# Worst hold path through each hold cell in either mode, and the cell's own delay on it
set cells [lsort [lmap inst [[ord::get_db_block] getInsts] {
  expr { [string match HB* [[$inst getMaster] getName]] ? [$inst getName] : [continue] }
}]]
if { [llength $cells] == 0 } {
  utl::error FLW 122 "no hold cells in $::env(HOLD_DB)"
}
set rows [dict create]
foreach mode {func shift} {
  read_mode $mode
  foreach name $cells {
    # A path group each, such as a lockup latch's two clocks
    set path_ends [find_timing_paths -through [get_pins $name/Y] -path_delay min]
    if { $path_ends == "" } {
      continue
    }
    set path_end [lindex [lsort -command {apply {{a b} {
      expr { [get_property $a slack] < [get_property $b slack] ? -1 : 1 }
    }}} $path_ends] 0]
    set slack [get_property $path_end slack]
    set delay ""
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_full_name [get_property $point pin]]
      if { $pin == "$name/Y" && $previous != "" } {
        set delay [expr { [get_property $point arrival] - $previous }]
      }
      set previous [get_property $point arrival]
    }
    if { ![dict exists $rows $name] || $slack < [lindex [dict get $rows $name] 0] } {
      dict set rows $name [list $slack $delay $mode [get_full_name [get_property $path_end endpoint]]]
    }
  }
}

set stream [open $::env(HOLD_OUT) w]
puts $stream "cell,corner,hold_slack_ps,cell_delay_ps,mode,endpoint"
foreach name $cells {
  if { [dict exists $rows $name] } {
    lassign [dict get $rows $name] slack delay mode endpoint
    puts $stream [join [list $name $corner [format %.1f $slack] \
      [expr { $delay == "" ? "" : [format %.1f $delay] }] $mode $endpoint] ,]
  } else {
    puts $stream [join [list $name $corner "" "" "" ""] ,]
  }
}
close $stream
