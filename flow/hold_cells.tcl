# Hold cells sized to their need after repair_timing -hold

# Names of the hold cells in the block, less those named in before
proc hold_cell_names { { before {} } } {
  set known [dict create]
  foreach name $before {
    dict set known $name 1
  }
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] in $::tech_hold_cells \
      && ![dict exists $known [$inst getName]] } {
      lappend names [$inst getName]
    }
  }
  return $names
}

# repair_timing -hold takes the largest delay cell (HB4) for every fix, so each cell is tried
# at the smaller sizes of its own flavour, HB3 down to HB1, and then without a cell at all if
# removal is on. A change is kept only if every pin on the cell's input and output nets keeps
# its hold slack at hold_margin and its setup slack at setup_margin, or loses nothing where it
# was already below, and if those nets keep their max slew and capacitance slack at zero or
# above. Pin slacks are the worst over both corners, so one check covers SS and FF.
#
# Cells are taken deepest first by timing-graph level, so that along a path the cells nearest
# the endpoint take the spare slack before a cell upstream that several endpoints share. A
# cell with no hold path through it in the present mode is left alone, since another mode
# needs it. Only the nets at the cell are estimated again, so the session must hold placement
# estimates (or routes with removal off, since a merged net has no guide).
proc size_hold_cells { names hold_margin setup_margin { removal 1 } } {
  set start [clock milliseconds]
  set counts [dict create tried 0 untimed 0 kept 0 removed 0]
  set cells {}
  foreach name $names {
    set inst [sta::find_instance $name]
    if { $inst == "NULL" || [get_name [$inst liberty_cell]] ni $::tech_hold_cells } {
      utl::error FLW 170 "$name is not a hold cell"
    }
    set level [[lindex [[$inst find_pin Y] vertices] 0] level]
    lappend cells [list $name $level]
  }

  foreach entry [lsort -integer -decreasing -index 1 [lsort -index 0 $cells]] {
    set name [lindex $entry 0]
    set inst [sta::find_instance $name]
    set master [get_name [$inst liberty_cell]]
    dict incr counts tried
    set slack [get_property [$inst find_pin A] slack_min]
    if { ![string is double -strict $slack] || $slack > 1e20 } {
      dict incr counts untimed
      continue
    }

    # Smaller sizes, largest first, until one fails
    regexp {^HB([0-9])(.*)$} $master -> size suffix
    set fitted $master
    for { set smaller [expr { $size - 1 }] } { $smaller >= 1 } { incr smaller -1 } {
      set trial HB$smaller$suffix
      if { $trial ni $::tech_hold_cells } {
        break
      }
      if { ![hold_sizing::try_master $inst $trial $hold_margin $setup_margin] } {
        break
      }
      set fitted $trial
    }

    if { $removal && [string match HB1* $fitted] \
      && [hold_sizing::try_removal $name $hold_margin $setup_margin] } {
      dict incr counts removed
    } elseif { $fitted == $master } {
      dict incr counts kept
    } else {
      dict incr counts $fitted
    }
  }
  dict set counts seconds [expr { ([clock milliseconds] - $start) / 1000.0 }]
  return $counts
}

namespace eval hold_sizing {

# Load pins of the nets on the cell's input and output, by name
proc watched_pins { inst } {
  set pins [dict create]
  foreach port {A Y} {
    set net [[$inst find_pin $port] net]
    if { $net == "NULL" } {
      continue
    }
    set iterator [$net pin_iterator]
    while { [$iterator has_next] } {
      set pin [$iterator next]
      if { [$pin is_load] } {
        dict set pins [get_full_name $pin] $pin
      }
    }
    $iterator finish
  }
  return $pins
}

proc nets_of { inst } {
  set nets {}
  foreach port {A Y} {
    set net [[$inst find_pin $port] net]
    if { $net != "NULL" } {
      lappend nets $net
    }
  }
  return $nets
}

# Worst max slew and max capacitance slack on the nets
# An unreadable report stops the stage rather than pass the change unchecked.
proc limit_slacks { nets } {
  set worst [dict create "max slew" 1e30 "max capacitance" 1e30]
  foreach net $nets {
    sta::redirect_string_begin
    report_check_types -net [get_full_name $net] -max_slew -max_capacitance -verbose
    set text [sta::redirect_string_end]
    set check ""
    set found {}
    foreach line [split $text \n] {
      if { [dict exists $worst $line] } {
        set check $line
      } elseif { $check != "" && [regexp {^Slack\s+(-?[0-9.]+)} $line -> value] } {
        dict set worst $check [expr { min([dict get $worst $check], $value) }]
        lappend found $check
        set check ""
      }
    }
    # A net driven from an input port has no capacitance limit
    set expected [list "max slew"]
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [$pin is_driver] } {
        lappend expected "max capacitance"
      }
    }
    if { $found != $expected } {
      utl::error FLW 171 "max slew and capacitance checks unread on [get_full_name $net]"
    }
  }
  return [dict values $worst]
}

# Pins are found again by name, since a removal deletes some of them
proc slacks { pins } {
  set values [dict create]
  foreach name [dict keys $pins] {
    set pin [sta::find_pin $name]
    if { $pin != "NULL" } {
      dict set values $name [list [get_property $pin slack_min] [get_property $pin slack_max]]
    }
  }
  return $values
}

# Every pin still there keeps its slacks at the margins, or loses nothing
proc fits { before after limits_before limits_after hold_margin setup_margin } {
  set tolerance 1e-3
  dict for {name values} $after {
    if { ![dict exists $before $name] } {
      continue
    }
    lassign [dict get $before $name] hold setup
    lassign $values new_hold new_setup
    if { $new_hold < min($hold, $hold_margin) - $tolerance \
      || $new_setup < min($setup, $setup_margin) - $tolerance } {
      return 0
    }
  }
  foreach old $limits_before new $limits_after {
    if { $new < min($old, 0.0) - $tolerance } {
      return 0
    }
  }
  return 1
}

proc estimate { nets } {
  foreach net $nets {
    est::estimate_parasitic_net $net
  }
}

proc try_master { inst trial hold_margin setup_margin } {
  set master [get_name [$inst liberty_cell]]
  set pins [watched_pins $inst]
  set nets [nets_of $inst]
  set before [slacks $pins]
  set limits [limit_slacks $nets]
  replace_cell $inst $trial
  estimate $nets
  if { [fits $before [slacks $pins] $limits [limit_slacks $nets] $hold_margin $setup_margin] } {
    return 1
  }
  replace_cell $inst $master
  estimate $nets
  return 0
}

# The cell's input net takes its loads, by hand in the database: remove_buffers stops on
# EST-0104 (inconsistent parasitics state) once nets have been estimated one by one. A failed
# trial puts the cell and its output net back under their own names.
proc try_removal { name hold_margin setup_margin } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if { $input == "NULL" || $output == "NULL" || [llength [$output getBTerms]] > 0 } {
    return 0
  }
  set loads [lmap iterm [$output getITerms] {
    expr { [$iterm getInst] == $inst ? [continue] : $iterm }
  }]
  if { [llength $loads] == 0 } {
    return 0
  }
  set master [$inst getMaster]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set output_name [$output getName]
  set sta_inst [sta::find_instance $name]
  set pins [watched_pins $sta_inst]
  set before [slacks $pins]
  set limits [limit_slacks [nets_of $sta_inst]]

  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  set net [sta::find_net [$input getName]]
  estimate [list $net]
  if { [fits $before [slacks $pins] $limits [limit_slacks [list $net]] $hold_margin \
    $setup_margin] } {
    return 1
  }

  set output [odb::dbNet_create $block $output_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orientation
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  estimate [nets_of [sta::find_instance $name]]
  return 0
}

}
