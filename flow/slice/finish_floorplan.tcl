# Floorplan finish

set block [ord::get_db_block]
set die [$block getDieArea]

# Keep the supply pins on M9 alone
# The grid marks every strap and rail end at the die edge as a pin. The top
# is fed at its bumps on the M9 straps, so those are its only supply pins.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq "M9"} {
        lappend straps [list $layer [$box xMin] [expr {max([$box yMin], [$die yMin])}] \
          [$box xMax] [expr {min([$box yMax], [$die yMax])}]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach strap $straps {
    odb::dbBox_create $bpin {*}$strap
  }
  $bpin setPlacementStatus FIRM
}

# Save the floorplan with its grid
write_def $::env(RESULTS_DIR)/2_floorplan.def
