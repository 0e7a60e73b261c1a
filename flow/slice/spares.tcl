# Spare cells of the top

source [file join [file dirname [info script]] .. spares.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the hub inside its channels
set ways [lmap name [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "emt_way"} continue
  $inst getName
}]] {$block findInst $name}]
set channel [expr {round($::env(CHANNEL) * $dbu)}]
set hub_left [expr {[[[lindex $ways 0] getBBox] xMax] + $channel}]
set hub_right [expr {[[[lindex $ways 1] getBBox] xMin] - $channel}]
set hub_top [expr {[[[lindex $ways 3] getBBox] yMin] - $channel}]
set hub [list $hub_left [$core yMin] $hub_right $hub_top]

# Keep the register files and their halos clear
set keep_outs {}
foreach inst [$block getInsts] {
  if {[string match fakeregfile* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Keep the clock trunk's path clear
# The root sits at the centre between the partitions and each arm runs to
# its partition's clock pin. A cluster centre that falls within the corridor
# of a segment from the root to a pin moves sideways out of it, and none
# lies near the root and its delay line.
set root_x [expr {([[[lindex $ways 0] getBBox] xMax] + [[[lindex $ways 1] getBBox] xMin]) / 2}]
set root_y [expr {[[[lindex $ways 3] getBBox] yMin] / 2}]
set ::spare_trunk {}
foreach way $ways {
  lassign [[$way findITerm core_clk] getAvgXY] found pin_x pin_y
  lappend ::spare_trunk [list $root_x $root_y $pin_x $pin_y]
}
set ::spare_corridor [expr {round($::env(SPARE_TRUNK_CORRIDOR) * $dbu)}]
lappend keep_outs [list [expr {$root_x - 2 * $::spare_corridor}] [expr {$root_y - 2 * $::spare_corridor}] \
  [expr {$root_x + 2 * $::spare_corridor}] [expr {$root_y + 2 * $::spare_corridor}]]

proc spare_off_trunk {x y} {
  foreach segment $::spare_trunk {
    lassign $segment x0 y0 x1 y1
    set dx [expr {double($x1 - $x0)}]
    set dy [expr {double($y1 - $y0)}]
    set length [expr {hypot($dx, $dy)}]
    set t [expr {max(0.0, min(1.0, (($x - $x0) * $dx + ($y - $y0) * $dy) / ($length * $length)))}]
    set near_x [expr {$x0 + $t * $dx}]
    set near_y [expr {$y0 + $t * $dy}]
    set distance [expr {hypot($x - $near_x, $y - $near_y)}]
    if {$distance < $::spare_corridor} {
      set side [expr {($x - $x0) * $dy - ($y - $y0) * $dx >= 0 ? 1.0 : -1.0}]
      set x [expr {round($near_x + $side * $dy / $length * 1.5 * $::spare_corridor)}]
      set y [expr {round($near_y - $side * $dx / $length * 1.5 * $::spare_corridor)}]
    }
  }
  list $x $y
}

# Place the clusters
spare_insert [list $hub] $::env(SPARE_PITCH) $keep_outs spare_off_trunk
