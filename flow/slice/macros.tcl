# Partition and memory placement

set block [ord::get_db_block]
set square [ord::microns_to_dbu $::env(SQUARE)]
set channel [ord::microns_to_dbu $::env(CHANNEL)]
set margin [ord::microns_to_dbu $::env(PIN_MARGIN)]

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Place one macro and lock it
# Without -exact the placer moves the macro by a few nanometres until its pins
# lie on the routing tracks, mirrored or not.
proc place_locked {inst x y orient} {
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  $inst setPlacementStatus LOCKED
}

# Find the four partitions
set ways [instances_of $block emt_way]
if {[llength $ways] != 4} {
  utl::error FLW 1 "expected four emt_way instances, found [llength $ways]"
}
set way_master [[lindex $ways 0] getMaster]
set way_width [$way_master getWidth]
set way_height [$way_master getHeight]

# Place the partitions in squares A, C, D and E
# The master keeps its pins at its bottom-left corner. A and D are mirrored
# about the vertical axis so that every pin corner faces the hub.
set west_x [expr {$square - $channel / 2 - $way_width}]
set east_x [expr {$square + $channel / 2}]
set far_x [expr {3 * $square - $west_x - $way_width}]
set low_y $margin
set high_y [expr {$margin + $way_height + $channel}]
set slots [list \
  [list $west_x $low_y MY] \
  [list $far_x $low_y R0] \
  [list $west_x $high_y MY] \
  [list $east_x $high_y R0]]
foreach inst $ways slot $slots {
  lassign $slot x y orient
  place_locked $inst $x $y $orient
}

# Take the hub between A and C, below D and E
set hub_left [[[lindex $ways 0] getBBox] xMax]
set hub_right [[[lindex $ways 1] getBBox] xMin]
set hub_top [[[lindex $ways 3] getBBox] yMin]
set hub_center [expr {($hub_left + $hub_right) / 2}]

# Place each memory pair back to back on the hub's center line
# R0 has the pins on the west edge and MY on the east edge, so each
# memory's pins face the logic on its own side.
proc place_pair {insts center y} {
  if {[llength $insts] != 2} {
    utl::error FLW 2 "expected a pair of memories, found [llength $insts]"
  }
  lassign $insts west east
  set width [[$west getMaster] getWidth]
  place_locked $west [expr {$center - $width}] $y R0
  place_locked $east [[$west getBBox] xMax] $y MY
  if {[[$east getBBox] xMin] < [[$west getBBox] xMax]} {
    utl::error FLW 3 "memories [$west getName] and [$east getName] overlap"
  }
}

# Put the command FIFO near the register port pins
set command_rams [instances_of $block fakeregfile_64x64]
place_pair $command_rams $hub_center $margin

# Put the park queue below the upper partitions' pins
set park_rams [instances_of $block fakeregfile_128x64]
set park_height [[[lindex $park_rams 0] getMaster] getHeight]
place_pair $park_rams $hub_center [expr {$hub_top - $channel - $park_height}]
