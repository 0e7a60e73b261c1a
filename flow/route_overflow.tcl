# Overflow of the final global route

# Count the gcells over their capacity on every routing layer
# The router's last usage table comes from its first route, ahead of repair
# and recovery, so the overflow that detailed routing gets is read off the
# gcell grid of the final route. Each entry names the layer and the gcell's
# lower-left corner in microns.
proc route_overflow {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 1030 "The design has no gcell grid to read the global route's overflow from."
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set found {}
  set layers 0
  set capacity 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    if {$level < [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] || \
        $level > [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} continue
    incr layers
    for {set i 0} {$i < [llength $xs]} {incr i} {
      for {set j 0} {$j < [llength $ys]} {incr j} {
        set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
        if {[$grid getUsage $layer $i $j] > [$grid getCapacity $layer $i $j]} {
          lappend found [format "%s (%.2f, %.2f)" [$layer getName] \
            [expr {double([lindex $xs $i]) / $dbu}] [expr {double([lindex $ys $j]) / $dbu}]]
        }
      }
    }
  }
  if {$layers == 0} {
    utl::error FLW 1031 "No routing layer between $::env(MIN_ROUTING_LAYER) and $::env(MAX_ROUTING_LAYER)."
  }
  if {$capacity == 0} {
    utl::error FLW 1032 "The gcell grid holds no routing capacity, so it was never filled by a global route."
  }
  return $found
}
