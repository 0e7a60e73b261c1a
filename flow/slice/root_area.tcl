# Clock root area

# Slots of the trunk cells at the root
# Each entry gives the slot's centre from the root in microns across and in
# rows up. The four arm heads sit beside the root, the branch 16 rows below
# it and the delay line in two rows of four below the branch.
set ::root_slot_offsets {
  root {0.0 0} head_0 {-3.0 8} head_1 {3.0 8} head_2 {-3.0 -8} head_3 {3.0 -8}
  branch {0.0 -16}
  delay_0 {-3.0 -24} delay_1 {-1.0 -24} delay_2 {1.0 -24} delay_3 {3.0 -24}
  delay_4 {-3.0 -28} delay_5 {-1.0 -28} delay_6 {1.0 -28} delay_7 {3.0 -28}
}
set ::root_delay_slots 8

# Find the root between the partitions
proc root_centre {block} {
  set ways [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "emt_way"} continue
    $inst getName
  }]]
  if {[llength $ways] != 4} {
    utl::error FLW 1020 "Expected four partitions around the clock root, found [llength $ways]."
  }
  set hub_left [[[$block findInst [lindex $ways 0]] getBBox] xMax]
  set hub_right [[[$block findInst [lindex $ways 1]] getBBox] xMin]
  set hub_top [[[$block findInst [lindex $ways 3]] getBBox] yMin]
  list [expr {($hub_left + $hub_right) / 2}] [expr {$hub_top / 2}]
}

# Return each slot's lower-left corner and orientation
# A slot is as wide as a BUFx16f, starts on a site of its row and takes the
# row's orientation, so that its cell needs no legalization.
proc root_slots {block} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [[[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] getWidth]
  lassign [root_centre $block] root_x root_y
  set root_row {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $root_x || [$box xMax] < $root_x} continue
    set distance [expr {abs([$box yMin] - $root_y)}]
    if {$root_row eq "" || $distance < [lindex $root_row 0]} {
      set root_row [list $distance [$box yMin] [$box yMax]]
    }
  }
  if {$root_row eq ""} {
    utl::error FLW 1021 "No row holds the clock root."
  }
  lassign $root_row distance root_row_y root_row_top
  set row_height [expr {$root_row_top - $root_row_y}]

  set slots [dict create]
  foreach {name offset} $::root_slot_offsets {
    lassign $offset across rows
    set y [expr {$root_row_y + $rows * $row_height}]
    set left [expr {$root_x + round($across * $dbu) - $width / 2}]
    set found {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] != $y || [$box xMin] > $left || [$box xMax] < $left + $width} continue
      set site [$row getSpacing]
      set x [expr {[$box xMin] + round(double($left - [$box xMin]) / $site) * $site}]
      set found [list $x $y [$row getOrient]]
    }
    if {$found eq ""} {
      utl::error FLW 1026 "No row holds the clock root's slot $name."
    }
    dict set slots $name $found
  }
  return $slots
}

# Return the reserved area: the slots' union and a margin on each side
proc root_area_box {block} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [[[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] getWidth]
  set height [[[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] getHeight]
  set margin [expr {round($::env(CLOCK_ROOT_MARGIN) * $dbu)}]
  set boxes [lmap {name slot} [root_slots $block] {
    lassign $slot x y
    list $x $y [expr {$x + $width}] [expr {$y + $height}]
  }]
  list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin}]
}

# Block the reserved area to placement, but for the slots in use
# A fixed cell under a hard placement blockage fails the placement check,
# so the blockage is made again around the cells in the slots whenever they
# change. Each hole is as wide as its cell, so that no other cell fits in.
# Each band of rows between slot edges gets its own pieces.
proc root_area_blockage {block used} {
  set width [[[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] getWidth]
  set height [[[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] getHeight]
  lassign [root_area_box $block] x0 y0 x1 y1
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbBlockage_destroy $blockage
    }
  }
  set standing [dict create]
  foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      dict set standing $x,$y [[$inst getMaster] getWidth]
    }
  }
  set holes {}
  set edges [list $y0 $y1]
  set slots [root_slots $block]
  foreach name $used {
    lassign [dict get $slots $name] x y
    set hole [expr {[dict exists $standing $x,$y] ? [dict get $standing $x,$y] : $width}]
    lappend holes [list $x $y [expr {$x + $hole}] [expr {$y + $height}]]
    lappend edges $y [expr {$y + $height}]
  }
  set edges [lsort -integer -unique $edges]
  set pieces 0
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hy0 <= $bottom && $hy1 >= $top} {
        lappend cuts [list $hx0 $hx1]
      }
    }
    set left $x0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      if {$cx0 > $left} {
        odb::dbBlockage_create $block $left $bottom $cx0 $top
        incr pieces
      }
      set left [expr {max($left, $cx1)}]
    }
    if {$left < $x1} {
      odb::dbBlockage_create $block $left $bottom $x1 $top
      incr pieces
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  utl::info FLW 1022 [format "Clock root area (%.3f %.3f) to (%.3f %.3f): %d blockage pieces around %d slots in use." \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] \
    [expr {double($y1) / $dbu}] $pieces [llength $used]]
}

# Fix a trunk cell in its slot
proc place_in_slot {block inst name} {
  lassign [dict get [root_slots $block] $name] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Check that every trunk cell at the root is fixed inside the area
proc check_root_area {block} {
  lassign [root_area_box $block] x0 y0 x1 y1
  set cells {}
  set delay 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_(root_buffer|branch_buffer|arm_\w+_head_buffer|delay_buffer_\d+)$} $name]} {
      lappend cells $inst
    }
    if {[string match clock_delay_buffer_* $name]} {
      incr delay
    }
  }
  set faults {}
  if {[llength $cells] != 6 + $delay} {
    lappend faults "[llength $cells] trunk cells at the root, for 6 and a delay line of $delay"
  }
  if {$delay > $::root_delay_slots} {
    lappend faults "a delay line of $delay buffers in $::root_delay_slots slots"
  }
  foreach inst $cells {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
      lappend faults "[$inst getName] at ([$box xMin] [$box yMin]) lies outside the area"
    }
  }
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    foreach other $boxes {
      lassign $other name x0b y0b x1b y1b
      if {[$box xMin] < $x1b && [$box xMax] > $x0b && [$box yMin] < $y1b && [$box yMax] > $y0b} {
        lappend faults "[$inst getName] overlaps $name"
      }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {$inst in $cells || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend faults "[$inst getName] ([[$inst getMaster] getName]) lies in the area"
    }
  }
  set pieces 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      incr pieces
      if {[$blockage isSoft]} {
        lappend faults "a soft blockage in the area"
      }
    }
  }
  if {$pieces == 0} {
    lappend faults "no blockage in the area"
  }
  if {[llength $faults] > 0} {
    utl::error FLW 1023 "Clock root area: [join $faults {; }]."
  }
  utl::info FLW 1024 "Clock root area: [llength $cells] trunk cells fixed inside it, $pieces blockage pieces."
}
