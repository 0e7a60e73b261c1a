# Spare cell clusters

# A cluster is one run of cells in a single row. Gate inputs are tied low,
# except those of the NOR and OAI gates, which are tied high, and the outputs
# stay open. The flops are the plain flop of the level's registers before the
# scan swap, so the stitcher never takes them, and their clock pins are tied
# low until a fix connects them.
set ::spare_prefix spare_
set ::spare_cluster {
  tie_high TIEHIx1 {}
  tie_low TIELOx1 {}
  inv0 INVx2 {A low}
  inv1 INVx2 {A low}
  buf0 BUFx2 {A low}
  buf1 BUFx2 {A low}
  nand0 NAND2x1 {A low B low}
  nand1 NAND2x1 {A low B low}
  nor0 NOR2x1 {A high B high}
  nor1 NOR2x1 {A high B high}
  aoi0 AOI22x1 {A1 low A2 low B1 low B2 low}
  oai0 OAI22x1 {A1 high A2 high B1 high B2 high}
  xor0 XOR2x1 {A low B low}
  flop0 DFFHQNx1 {D low CLK low}
  flop1 DFFHQNx1 {D low CLK low}
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$::env(SPARE_VT)]
  if {$master eq "NULL"} {
    utl::error FLW 996 "No spare master $name."
  }
  return $master
}

proc spare_cluster_width {} {
  set width 0
  foreach {role cell ties} $::spare_cluster {
    incr width [[spare_master $cell] getWidth]
  }
  return $width
}

# Collect the rectangles that a cluster must not overlap
# Every placed instance counts, and so do the memories' halos and the
# level's own keep-outs.
proc spare_obstacles {keep_outs} {
  set boxes $keep_outs
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc spare_overlaps {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Find the free run of sites nearest a point
# Rows are tried in order of distance, and in each row the start sites
# outward from the point, up to a quarter of the pitch away.
proc spare_slot {x y width reach obstacles} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend rows [list [expr {abs($centre - $y)}] $row]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry distance row
    if {$distance > $reach} break
    set box [$row getBBox]
    set site [$row getSpacing]
    set origin [$box xMin]
    set start [expr {$origin + $site * round(double($x - $width / 2 - $origin) / $site)}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      foreach sign {1 -1} {
        set x0 [expr {$start + $sign * $step * $site}]
        set x1 [expr {$x0 + $width}]
        if {$x0 < [$box xMin] || $x1 > [$box xMax]} continue
        if {![spare_overlaps $obstacles $x0 [$box yMin] $x1 [$box yMax]]} {
          return [list $row $x0]
        }
      }
    }
  }
  return {}
}

# Place one cluster and tie its inputs
proc spare_place_cluster {index row x} {
  set block [ord::get_db_block]
  set y [[$row getBBox] yMin]
  set orient [$row getOrient]
  set name [format "%sc%02d" $::spare_prefix $index]
  set nets {}
  foreach {role cell ties} $::spare_cluster {
    set master [spare_master $cell]
    set inst [odb::dbInst_create $block $master ${name}_$role]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    if {$role in {tie_high tie_low}} {
      set level [expr {$role eq "tie_high" ? "high" : "low"}]
      set net [odb::dbNet_create $block ${name}_$level]
      [$inst findITerm [expr {$level eq "high" ? "H" : "L"}]] connect $net
      dict set nets $level $net
      continue
    }
    foreach {pin level} $ties {
      [$inst findITerm $pin] connect [dict get $nets $level]
    }
  }
}

# Place the clusters on a grid in each region
# A region is split into equal cells no wider or taller than the pitch, and
# a cluster goes to the free run of sites nearest each cell's centre. A
# centre inside a keep-out gets no cluster. The level's own procedure may
# move a centre first, or refuse it by returning nothing.
proc spare_insert {regions pitch keep_outs {move {}}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [spare_cluster_width]
  set pitch [expr {round($pitch * $dbu)}]
  set obstacles [spare_obstacles $keep_outs]
  set index 0
  set missed 0
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    set columns [expr {max(1, int(ceil(double($x1 - $x0) / $pitch)))}]
    set tiers [expr {max(1, int(ceil(double($y1 - $y0) / $pitch)))}]
    for {set j 0} {$j < $tiers} {incr j} {
      for {set i 0} {$i < $columns} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * (2 * $i + 1) / (2 * $columns)}]
        set y [expr {$y0 + ($y1 - $y0) * (2 * $j + 1) / (2 * $tiers)}]
        if {$move ne {}} {
          set place [{*}$move $x $y]
          if {$place eq {}} continue
          lassign $place x y
        }
        if {[spare_overlaps $keep_outs $x $y [expr {$x + 1}] [expr {$y + 1}]]} continue
        set slot [spare_slot $x $y $width [expr {$pitch / 4}] $obstacles]
        if {$slot eq {}} {
          utl::warn FLW 997 [format "No room for a spare cluster near (%.2f, %.2f)." \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
          incr missed
          continue
        }
        lassign $slot row sx
        spare_place_cluster $index $row $sx
        set box [$row getBBox]
        lappend obstacles [list $sx [$box yMin] [expr {$sx + $width}] [$box yMax]]
        incr index
      }
    }
  }
  if {$missed > 0} {
    utl::error FLW 998 "$missed spare clusters found no room."
  }

  # Keep the spares out of every repair and resizing
  set count 0
  set area 0
  foreach inst [$block getInsts] {
    if {[string match $::spare_prefix* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      incr count
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  foreach net [$block getNets] {
    if {[string match $::spare_prefix* [$net getName]]} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  global_connect
  utl::info FLW 999 [format "Placed %d spare clusters, %d cells, %.1f um2, %.2f um wide." \
    $index $count $area [expr {double($width) / $dbu}]]
}
