# Nets with wires over changed cells
# A new, moved or wider cell can come to lie under another net's M1 wire or M1 via. The
# routing session holds that wire as fixed, and the router does not check fixed shapes
# against each other, so it would stay a short. An M2 wire held across a new cell's pins
# can leave them no access (run 007: a new clock buffer's output shorted on M2 through 60
# router passes). Nets with M1 or M2 shapes on a changed cell therefore lose their wires
# too. Footprints are widened by 50 nm for spacing, and binned by 10 um so that each wire
# shape meets only the cells near it.
proc touch_nets_over { insts } {
  set block [ord::get_db_block]
  set bin [expr { 10 * [$block getDefUnits] }]
  set margin [expr { [$block getDefUnits] / 20 }]
  set grid [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x1 [expr { [$box xMin] - $margin }]
    set x2 [expr { [$box xMax] + $margin }]
    for { set gx [expr { $x1 / $bin }] } { $gx <= $x2 / $bin } { incr gx } {
      for { set gy [expr { [$box yMin] / $bin }] } { $gy <= [$box yMax] / $bin } { incr gy } {
        dict lappend grid $gx,$gy [list $x1 [$box yMin] $x2 [$box yMax]]
      }
    }
  }
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set count 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire == "NULL" || [$net isSpecial] || [dict exists $::touched [$net getName]] } {
      continue
    }
    set hit 0
    $path_itr begin $wire
    while { !$hit && [$path_itr getNextPath $path] } {
      while { !$hit && [$path_itr getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" || [[$via getBottomLayer] getName] ni {M1 M2} } {
            continue
          }
        } elseif { [[$path_shape cget -layer] getName] ni {M1 M2} } {
          continue
        }
        set boxes {}
        for { set gx [expr { [$shape xMin] / $bin }] } { $gx <= [$shape xMax] / $bin } { incr gx } {
          for { set gy [expr { [$shape yMin] / $bin }] } { $gy <= [$shape yMax] / $bin } \
            { incr gy } {
            if { [dict exists $grid $gx,$gy] } {
              lappend boxes {*}[dict get $grid $gx,$gy]
            }
          }
        }
        foreach box $boxes {
          lassign $box x1 y1 x2 y2
          if { [$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 \
            && [$shape yMax] > $y1 } {
            set hit 1
            break
          }
        }
      }
    }
    if { $hit } {
      touch $net
      incr count
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $path_itr
  return $count
}
