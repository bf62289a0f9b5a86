# Routed wire shapes, supply straps, route guides and track grids of ROUTED_DB, for rc_neighbours.py

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/net_names.tcl
read_tech
read_db $::env(ROUTED_DB)
rename_nets_apart
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(RC_DIR)
set layers $::tech_signal_layers

# Track grids
# A layer's tracks may come in several patterns (M2 follows the rows), so every pattern is
# written as origin, count and step across the layer's routing direction.
set stream [open $out/tracks.txt w]
foreach name $layers {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set axis [expr { [$layer getDirection] == "HORIZONTAL" ? "Y" : "X" }]
  for { set index 0 } { $index < [$grid getNumGridPatterns$axis] } { incr index } {
    puts $stream "$name [$layer getDirection] [$grid getGridPattern$axis $index]"
  }
}
close $stream

set gcell_grid [$block getGCellGrid]
set stream [open $out/gcells.txt w]
puts $stream "x [$gcell_grid getGridX]"
puts $stream "y [$gcell_grid getGridY]"
puts $stream "dbu [$block getDbUnitsPerMicron]"
close $stream

# Wires and straps, in dbu
set wires [open $out/wires.csv w]
puts $wires "net,kind,layer,x1,y1,x2,y2"
set guides [open $out/guides.csv w]
puts $guides "net,layer,x1,y1,x2,y2"
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] in {POWER GROUND} } {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] in $layers } {
          puts $wires "$name,power,[[$box getTechLayer] getName],[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
        }
      }
    }
    continue
  }
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $piece] } {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if { ![$shape isVia] } {
        puts $wires "$name,signal,[[$shape getTechLayer] getName],[$shape xMin],[$shape yMin],[$shape xMax],[$shape yMax]"
      }
    }
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $guides "$name,[[$guide getLayer] getName],[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
  }
}
close $wires
close $guides
puts "dump_wires: done"
