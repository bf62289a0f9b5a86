# Shapes of a regular net's wire
# Segments come as boxes with their line-end extensions, vias as the via and its origin.
# Vias are tech vias or the block's own.

# Runs body in the caller for each shape of net's wire, with the variable named by
# shape_var set to {wire layer x1 y1 x2 y2} or {via via x y}
proc foreach_wire_shape { net shape_var body } {
  upvar 1 $shape_var item
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return
  }
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $path_itr begin $wire
  while { [$path_itr getNextPath $path] } {
    while { [$path_itr getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        set item [list via $via [$point getX] [$point getY]]
      } else {
        set item [list wire [$path_shape cget -layer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax]]
      }
      uplevel 1 $body
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $path_itr
}

# Boxes of a shape as {layer_name x1 y1 x2 y2}, a via's on its cut and both metals
proc shape_boxes { item } {
  if { [lindex $item 0] eq "wire" } {
    lassign $item - layer x1 y1 x2 y2
    return [list [list [$layer getName] $x1 $y1 $x2 $y2]]
  }
  lassign $item - via x y
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr { $x + [$box xMin] }] \
      [expr { $y + [$box yMin] }] [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
  }
  return $boxes
}

# Pairs of different nets whose wire shapes overlap or touch on one layer, among nets and
# against every other regular net's wire: at most limit pairs, as {net net layer x y}.
# patches holds each net's RECT patches by name (def_routing_patches), which the wire
# iterator leaves out.
proc net_boxes { net patches } {
  set boxes {}
  foreach_wire_shape $net item {
    lappend boxes {*}[shape_boxes $item]
  }
  if { [dict exists $patches [$net getName]] } {
    lappend boxes {*}[dict get $patches [$net getName]]
  }
  return $boxes
}
proc wire_shorts { nets limit patches } {
  set block [ord::get_db_block]
  set bin [expr { 2 * [$block getDefUnits] }]
  set grid [dict create]
  set names [dict create]
  foreach net $nets {
    dict set names [$net getName] 1
    foreach box [net_boxes $net $patches] {
      lassign $box layer x1 y1 x2 y2
      for { set gx [expr { $x1 / $bin }] } { $gx <= $x2 / $bin } { incr gx } {
        for { set gy [expr { $y1 / $bin }] } { $gy <= $y2 / $bin } { incr gy } {
          dict lappend grid $layer,$gx,$gy [list [$net getName] $x1 $y1 $x2 $y2]
        }
      }
    }
  }
  set shorts {}
  set seen [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    foreach box [net_boxes $net $patches] {
      lassign $box layer x1 y1 x2 y2
      for { set gx [expr { $x1 / $bin }] } { $gx <= $x2 / $bin } { incr gx } {
        for { set gy [expr { $y1 / $bin }] } { $gy <= $y2 / $bin } { incr gy } {
          if { ![dict exists $grid $layer,$gx,$gy] } {
            continue
          }
          foreach other [dict get $grid $layer,$gx,$gy] {
            lassign $other other_name ox1 oy1 ox2 oy2
            if { $other_name ne $name && $x1 <= $ox2 && $x2 >= $ox1 && $y1 <= $oy2 \
              && $y2 >= $oy1 && ![dict exists $seen $name,$other_name] } {
              dict set seen $name,$other_name 1
              dict set seen $other_name,$name 1
              lappend shorts [list $name $other_name $layer \
                [ord::dbu_to_microns [expr { max($x1, $ox1) }]] \
                [ord::dbu_to_microns [expr { max($y1, $oy1) }]]]
              if { [llength $shorts] >= $limit } {
                return $shorts
              }
            }
          }
        }
      }
    }
  }
  return $shorts
}
