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

# Clip the M9 straps to the die
# They stop a few nanometres outside the die edges, which the router's
# checker counts as wires outside the die.
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x0 [expr {max([$box xMin], [$die xMin])}]
      set y0 [expr {max([$box yMin], [$die yMin])}]
      set x1 [expr {min([$box xMax], [$die xMax])}]
      set y1 [expr {min([$box yMax], [$die yMax])}]
      if {$x0 == [$box xMin] && $y0 == [$box yMin] && $x1 == [$box xMax] && $y1 == [$box yMax]} continue
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      set direction [$box getDirection]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape $direction
    }
  }
}

# Place the spare cells before the logic
source [file join [file dirname [info script]] spares.tcl]

# Reserve the clock root's area, where the grade asks for it
if {$::env(CLOCK_ROOT_AREA)} {
  source [file join [file dirname [info script]] root_area.tcl]
  root_area_blockage $block {}
}

# Save the floorplan with its grid
write_def $::env(RESULTS_DIR)/2_floorplan.def
