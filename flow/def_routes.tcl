# Regular wiring carried through DEF
# The ECO routes its changed nets in a session of its own, read from DEF, and brings their
# wiring back to the database through the DEF that that session writes. read_def
# -incremental takes no wiring, so the wires are encoded here from the DEF statements. The
# router writes only tech vias on signal nets, and the rest of the syntax that it writes is
# what these procs read: paths with TAPER, points with an extension, tech and block vias,
# and RECT patches.

# Wiring of every routed net in a DEF's NETS section, by net name
proc def_net_routes { file } {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if { $start < 0 || $end < 0 } {
    utl::error FLW 90 "$file has no NETS section"
  }
  set routes [dict create]
  foreach statement [lrange [split [string range $text $start $end] ";"] 1 end] {
    if { ![regexp {^\s*-\s+(\S+)\s(.*)$} $statement -> name body] } {
      continue
    }
    if { ![regexp {\+\s+ROUTED\s+(.*)$} $body -> routing] } {
      continue
    }
    regsub {\s\+\s.*$} $routing "" routing
    dict set routes $name [join [regexp -all -inline {\S+} $routing]]
  }
  return $routes
}

# The database net of a DEF name, with or without its escapes
proc def_find_net { block name } {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  return $net
}

# A new wire for net from the DEF wiring text after ROUTED
proc encode_def_routing { net routing } {
  set block [$net getBlock]
  set tech [ord::get_db_tech]
  set rule [$net getNonDefaultRule]
  if { [$net getWire] != "NULL" } {
    utl::error FLW 91 "[$net getName] is routed already"
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set tokens [regexp -all -inline {\S+} $routing]
  set count [llength $tokens]
  set index 0
  set x 0
  set y 0
  while { $index < $count } {
    set token [lindex $tokens $index]

    # A path: layer, and TAPER where the net's rule does not apply
    if { $index == 0 || $token eq "NEW" } {
      if { $token eq "NEW" } {
        incr index
      }
      set layer [$tech findLayer [lindex $tokens $index]]
      if { $layer == "NULL" } {
        utl::error FLW 92 "[$net getName]: no layer [lindex $tokens $index]"
      }
      incr index
      set taper 0
      if { [lindex $tokens $index] eq "TAPER" } {
        set taper 1
        incr index
      }
      if { $rule != "NULL" && !$taper } {
        $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
      } else {
        $encoder newPath $layer ROUTED
      }
      continue
    }

    switch -- $token {
      "(" {
        lassign [lrange $tokens [expr { $index + 1 }] [expr { $index + 3 }]] px py extension
        if { $px ne "*" } {
          set x $px
        }
        if { $py ne "*" } {
          set y $py
        }
        if { $extension eq ")" } {
          $encoder addPoint $x $y
          incr index 4
        } else {
          $encoder addPoint $x $y $extension
          incr index 5
        }
      }
      RECT {
        $encoder addRect {*}[lrange $tokens [expr { $index + 2 }] [expr { $index + 5 }]]
        incr index 7
      }
      default {
        set via [$tech findVia $token]
        if { $via != "NULL" } {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $token]
          if { $via == "NULL" } {
            utl::error FLW 93 "[$net getName]: no via $token in the database"
          }
          $encoder addVia $via
        }
        incr index
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

# RECT patches of a DEF wiring text, as {layer_name x1 y1 x2 y2}
# dbWirePathItr passes over a wire's RECT patches, so they are read from the DEF.
proc def_routing_patches { routing } {
  set tokens [regexp -all -inline {\S+} $routing]
  set count [llength $tokens]
  set patches {}
  set layer ""
  set x 0
  set y 0
  for { set index 0 } { $index < $count } { incr index } {
    set token [lindex $tokens $index]
    if { $index == 0 } {
      set layer $token
    } elseif { $token eq "NEW" } {
      incr index
      set layer [lindex $tokens $index]
    } elseif { $token eq "(" } {
      lassign [lrange $tokens [expr { $index + 1 }] [expr { $index + 2 }]] px py
      if { $px ne "*" } {
        set x $px
      }
      if { $py ne "*" } {
        set y $py
      }
    } elseif { $token eq "RECT" } {
      lassign [lrange $tokens [expr { $index + 2 }] [expr { $index + 5 }]] dx1 dy1 dx2 dy2
      lappend patches [list $layer [expr { $x + $dx1 }] [expr { $y + $dy1 }] \
        [expr { $x + $dx2 }] [expr { $y + $dy2 }]]
      incr index 6
    }
  }
  return $patches
}
