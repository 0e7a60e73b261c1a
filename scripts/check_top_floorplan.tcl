# Slice floorplan check

set failures 0

proc report {name ok detail} {
  global failures
  if {$ok} {
    puts "check $name: ok ($detail)"
  } else {
    puts "check $name: FAIL ($detail)"
    incr failures
  }
}

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

proc touches {box x0 y0 x1 y1} {
  expr {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1}
}

# Read the layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(WAY_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]
set tolerance [ord::microns_to_dbu 0.01]
puts "checking [file tail $::env(DEF)]"

# Outline
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set square [expr {$width / 3}]
set notch_x [expr {[$die xMin] + 2 * $square}]
set notch_y [expr {[$die yMin] + $square}]
report outline_ratio [expr {abs(2 * $width - 3 * $height) <= $tolerance}] \
  "[um $width] x [um $height] um"

# Take the die's corners in order
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  set corner [list [$point getX] [$point getY]]
  if {$corner ne [lindex $corners end] && $corner ne [lindex $corners 0]} {
    lappend corners $corner
  }
}

# Compare the die with the L, or a box with a blocked notch
set expected [list \
  [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] \
  [list [$die xMax] $notch_y] [list $notch_x $notch_y] \
  [list $notch_x [$die yMax]] [list [$die xMin] [$die yMax]]]
set is_l [expr {[llength $corners] == 6}]
foreach corner $expected {
  if {$corner ni $corners} {
    set is_l 0
  }
}
if {$is_l} {
  report outline_shape 1 "L-shaped die, notch [um [expr {[$die xMax] - $notch_x}]] x [um [expr {[$die yMax] - $notch_y}]] um"
} else {
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      set placement_blocked 1
    }
  }
  report outline_shape [expr {[llength $corners] == 4 && $placement_blocked}] \
    "[llength $corners]-corner die, notch blocked $placement_blocked"
}
set area [expr {double($width) * $height * 5 / 6}]
report outline_area [expr {$is_l || [llength $corners] == 4}] \
  "[format %.0f [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]] um2 in five squares of [um $square] um"

# Notch free of cells and pins
set in_notch {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $notch_x $notch_y [$die xMax] [$die yMax]]} {
    lappend in_notch [$inst getName]
  }
}
report notch_cells [expr {[llength $in_notch] == 0}] "[llength $in_notch] in the notch [lrange $in_notch 0 4]"

set notch_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set on_vertical [touches $box $notch_x [expr {$notch_y + 1}] $notch_x [$die yMax]]
      set on_horizontal [touches $box [expr {$notch_x + 1}] $notch_y [$die xMax] $notch_y]
      if {$on_vertical || $on_horizontal || [overlaps $box $notch_x $notch_y [$die xMax] [$die yMax]]} {
        lappend notch_pins [$bterm getName]
      }
    }
  }
}
set notch_pins [lsort -unique $notch_pins]
report notch_pins [expr {[llength $notch_pins] == 0}] "[llength $notch_pins] on the notch edges [lrange $notch_pins 0 4]"

# Find the partitions
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "emt_way"} {
    lappend ways $inst
  }
}
report partitions [expr {[llength $ways] == 4}] "[llength $ways] of emt_way"

# Collect the routing tracks of each layer
proc track_set {block layer} {
  set grid [$block findTrackGrid $layer]
  set positions {}
  if {$grid eq "NULL"} {
    return $positions
  }
  set coordinates [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  foreach position $coordinates {
    dict set positions $position 1
  }
  return $positions
}

# Square, orientation and tracks of each partition
set hub [list [expr {[$die xMin] + $square}] [$die yMin] $notch_x $notch_y]
set tracks {}
foreach inst $ways {
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$die xMin]) / $square}]
  set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$die yMin]) / $square}]
  set place [dict get {0,0 A 2,0 C 0,1 D 1,1 E 1,0 B 2,1 notch} $column,$row]
  set expected_orient [dict get {A MY C R0 D MY E R0 B none notch none} $place]
  set orient [$inst getOrient]
  report orient/[$inst getName] [expr {$orient eq $expected_orient}] "square $place, $orient, wants $expected_orient"

  set inside [expr {[$box xMin] >= [$die xMin] + $column * $square - $tolerance &&
                    [$box xMax] <= [$die xMin] + ($column + 1) * $square + $tolerance &&
                    [$box yMin] >= [$die yMin] + $row * $square - $tolerance &&
                    [$box yMax] <= [$die yMin] + ($row + 1) * $square + $tolerance}]
  report square/[$inst getName] $inside "at [um [$box xMin]] [um [$box yMin]]"

  # Hold every signal pin to a track of its layer
  set off_track 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set name [$layer getName]
    if {![dict exists $tracks $name]} {
      dict set tracks $name [track_set $block $layer]
    }
    set pin_box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    } else {
      set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
    if {![dict exists [dict get $tracks $name] $center]} {
      incr off_track
    }
    incr pins
  }
  report tracks/[$inst getName] [expr {$off_track == 0}] "$off_track of $pins signal pins off the routing tracks"

  # Find the pin corner from the partition's signal pins
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  set pin_x [expr {$sum_x / $count < ([$box xMin] + [$box xMax]) / 2.0 ? [$box xMin] : [$box xMax]}]
  set pin_y [expr {$sum_y / $count < ([$box yMin] + [$box yMax]) / 2.0 ? [$box yMin] : [$box yMax]}]

  # Measure from the pin corner to the hub
  lassign $hub hub_x0 hub_y0 hub_x1 hub_y1
  set dx [expr {max(0, max($hub_x0 - $pin_x, $pin_x - $hub_x1))}]
  set dy [expr {max(0, max($hub_y0 - $pin_y, $pin_y - $hub_y1))}]
  set reach [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
  report pin_corner/[$inst getName] [expr {$reach <= [ord::microns_to_dbu 24.0]}] \
    "corner at [um $pin_x] [um $pin_y], [um [expr {round($reach)}]] um from the hub"
}

# Channels between neighbouring partitions
set limit [ord::microns_to_dbu 12.0]
foreach first $ways {
  foreach second $ways {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
    set gap_y [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
    if {$gap_x < 0 && $gap_y >= 0 && $gap_y < $square / 2} {
      set gap $gap_y
    } elseif {$gap_y < 0 && $gap_x >= 0 && $gap_x < $square / 2} {
      set gap $gap_x
    } else {
      continue
    }
    report channel/[$first getName]/[$second getName] [expr {$gap <= $limit}] "[um $gap] um"
  }
}

# Pin sides
set margin [ord::microns_to_dbu 12.0]
set west_pins 0
set south_pins 0
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[string match lkp_* $name] || [string match res_* $name]} {
    set ok [expr {[$box xMin] == [$die xMin] && [$box yMax] <= [$die yMin] + $margin}]
    incr west_pins $ok
  } else {
    set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] >= [$die xMin] + $square && [$box xMax] <= $notch_x}]
    incr south_pins $ok
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
report pin_sides [expr {[llength $misplaced] == 0}] \
  "$west_pins west under A, $south_pins south under the hub, misplaced [llength $misplaced] [lrange $misplaced 0 4]"

# Signal pins and wires on M1 to M7
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
}
report signal_layers [expr {[llength $high] == 0}] "[llength $high] signal pins or nets above M7 [lrange $high 0 4]"

# Supply straps on M7 to M9
foreach name {VDD VSS} {
  set layers {}
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  set missing [lmap layer {M7 M8 M9} { expr {[dict exists $layers $layer] ? [continue] : $layer} }]
  report supply_layers/$name [expr {[llength $missing] == 0}] "straps on [lsort [dict keys $layers]], missing [llength $missing] $missing"
}

# Flow settings for routing layers
if {[info exists ::env(CONFIG)]} {
  set settings [open $::env(CONFIG)]
  set text [read $settings]
  close $settings
  set top_setting ""
  regexp -line {^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $text -> top_setting
  report routing_setting [expr {$top_setting eq "M7"}] "MAX_ROUTING_LAYER $top_setting"
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
