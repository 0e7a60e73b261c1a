# Spare cells of the partition

source [file join [file dirname [info script]] .. spares.tcl]

# Find the logic columns and the strip around the memories
# The columns run between the memories' halos over the memories' height, and
# the strip runs under them across the whole core.
set block [ord::get_db_block]
set core [$block getCoreArea]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lappend memories [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
set memories [lsort -integer -index 0 $memories]
set top [expr {min([lindex $memories 0 3], [$core yMax])}]
set bottom [lindex $memories 0 1]
set regions [list \
  [list [$core xMin] $bottom [lindex $memories 0 0] $top] \
  [list [lindex $memories 1 2] $bottom [lindex $memories 2 0] $top] \
  [list [lindex $memories 3 2] $bottom [$core xMax] $top] \
  [list [$core xMin] [$core yMin] [$core xMax] $bottom]]

# Place the clusters
spare_insert $regions $::env(SPARE_PITCH) {}
