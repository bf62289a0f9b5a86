# A grid fed through one M9 pin per rail, which the shift IR check must fail
#
#   SOURCE_ODB=build/flow/results/6_final.odb CASE_ODB=build/shift_ir/cases/one_feed.odb \
#     openroad -no_init -exit -threads 4 tests/cases/shift_ir_one_feed.tcl

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# Each rail keeps only the pin shape nearest the die's lower left corner, as if the block's
# supply pins had been left out everywhere else.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set kept {}
  set nearest {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set distance [expr { [$box xMin] + [$box yMin] }]
        if { $nearest == {} || $distance < $nearest } {
          set nearest $distance
          set kept [list $bterm [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
  }
  if { $kept == {} } {
    error "$net_name has no block pin to keep"
  }
  lassign $kept bterm layer x_min y_min x_max y_max
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
  $bpin setPlacementStatus FIRM
  puts [format "%s fed at %s (%.3f %.3f) - (%.3f %.3f) um" $net_name [$layer getName] \
    [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $y_min] [ord::dbu_to_microns $x_max] \
    [ord::dbu_to_microns $y_max]]
}

file mkdir [file dirname $::env(CASE_ODB)]
write_db $::env(CASE_ODB)
