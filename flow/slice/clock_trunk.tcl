# Top clock trunk

global block db dbu
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_buffer [$db findMaster BUFx12_ASAP7_75t_R]
set root_buffer [$db findMaster BUFx16f_ASAP7_75t_R]
set delay_buffer [$db findMaster BUFx12_ASAP7_75t_R]

proc dbu {microns} {
  expr {round($microns * $::dbu)}
}

# Return the rising clock's mean early and late arrival at a pin in one corner
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 970 "No rising clock arrival at [get_full_name $pin]."
  }
  expr {($early + $late) / 2}
}

# Make a placed clock buffer between two nets
proc trunk_cell {name master input output x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Find the register files' clock gates
# Each clock pin of a register file is driven by a clock gate of its own
# port. The gates are hung on the trees after they are built, so that the
# register file clock pins arrive ahead of the flops that drive the files.
set ::memory_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set memory_pins 0
  set other_pins 0
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match fakeregfile* [[[$iterm getInst] getMaster] getName]]} {
      incr memory_pins
    } else {
      incr other_pins
    }
  }
  if {$memory_pins == 0} continue
  if {$other_pins > 0} {
    utl::error FLW 975 "Clock gate [$inst getName] drives register files and $other_pins other pins."
  }
  lappend ::memory_gates [list [$inst getName] [[[$inst findITerm CLK] getNet] getName]]
}
utl::info FLW 971 "Found [llength $::memory_gates] register file clock gates."

# Find the partitions and the hub between them
set ways [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "emt_way"} continue
  $inst getName
}]]
if {[llength $ways] != 4} {
  utl::error FLW 972 "Expected four partitions, found [llength $ways]."
}
set hub_left [[[$block findInst [lindex $ways 0]] getBBox] xMax]
set hub_right [[[$block findInst [lindex $ways 1]] getBBox] xMin]
set hub_top [[[$block findInst [lindex $ways 3]] getBBox] yMin]
set root_x [expr {($hub_left + $hub_right) / 2}]
set root_y [expr {$hub_top / 2}]

# Split the core_clk net into the port's net and the top's own sinks
# Clock gates go to the branch head for now, where they arrive early, and
# are hung at their own latency after the tree.
set port_net [[$block findBTerm core_clk] getNet]
set top_net [odb::dbNet_create $block clock_top]
$top_net setSigType CLOCK
set way_pins {}
set gate_pins {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "emt_way"} {
    lappend way_pins $iterm
  } elseif {[string match ICG* $master]} {
    lappend gate_pins $iterm
  } else {
    $iterm disconnect
    $iterm connect $top_net
  }
}
foreach iterm [concat $way_pins $gate_pins] {
  $iterm disconnect
}
set memory_gate_names [lmap entry $::memory_gates {lindex $entry 0}]
set ::clock_gates [lmap iterm $gate_pins {
  set name [[$iterm getInst] getName]
  if {$name in $memory_gate_names} continue
  set name
}]

# Put the root buffer at the hub's centre
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
set root [trunk_cell clock_root_buffer $root_buffer $port_net $root_net $root_x $root_y]

# Fix the trunk cells at the root in their slots, where the grade reserves
# an area for them
set root_area $::env(CLOCK_ROOT_AREA)
if {$root_area} {
  source [file join [file dirname [info script]] root_area.tcl]
  place_in_slot $block $root root
}

# Start each arm beside the root and end it next to its partition's pin
# The end buffer sits 4 um outside the partition's clock pin, in the
# channel or margin beneath it.
set row_height [dbu 1.08]
set arms {}

# Give each arm the head slot on its partition's side of the root
# The arms then leave the root without crossing over it. Where two
# partitions lie on one side, the one further out across takes that side's
# slot and the other the slot beside it.
if {$root_area} {
  set head_slots [dict create]
  set taken {}
  set order [lsort -real -decreasing -index 0 [lmap way_pin $way_pins {
    lassign [$way_pin getAvgXY] found pin_x pin_y
    list [expr {abs($pin_x - $root_x)}] [[$way_pin getInst] getName] $pin_x $pin_y
  }]]
  foreach entry $order {
    lassign $entry across way pin_x pin_y
    set row [expr {$pin_y > $root_y ? 0 : 2}]
    set side [expr {$pin_x > $root_x ? 1 : 0}]
    set slot head_[expr {$row + $side}]
    if {$slot in $taken} {
      set slot head_[expr {$row + 1 - $side}]
    }
    if {$slot in $taken} {
      utl::error FLW 1029 "No free head slot for $way: three partition pins lie on one side of the clock root."
    }
    lappend taken $slot
    dict set head_slots $way $slot
  }
}
set index 0
foreach way_pin $way_pins {
  set way [[$way_pin getInst] getName]
  lassign [$way_pin getAvgXY] found pin_x pin_y
  set end_y [expr {$pin_y - [dbu 4.0]}]
  set head_x [expr {$root_x + ($index % 2 ? 1 : -1) * [dbu 3.0]}]
  set head_y [expr {$root_y + ($index < 2 ? 1 : -1) * 2 * $row_height}]

  set head_net [odb::dbNet_create $block clock_arm_${way}_head]
  set middle_net [odb::dbNet_create $block clock_arm_${way}_middle]
  set end_net [odb::dbNet_create $block clock_arm_${way}_end]
  foreach net [list $head_net $middle_net $end_net] {
    $net setSigType CLOCK
  }
  set head [trunk_cell clock_arm_${way}_head_buffer $trunk_buffer $root_net $head_net $head_x $head_y]
  if {$root_area} {
    place_in_slot $block $head [dict get $head_slots $way]
  }
  set middle [trunk_cell clock_arm_${way}_middle_buffer $trunk_buffer $head_net $middle_net \
    [expr {($head_x + $pin_x) / 2}] [expr {($head_y + $end_y) / 2}]]
  set end [trunk_cell clock_arm_${way}_end_buffer $trunk_buffer $middle_net $end_net $pin_x $end_y]
  $way_pin connect $end_net
  lappend arms [dict create way $way pin $way_pin head $head middle $middle end $end \
    head_x $head_x head_y $head_y end_x $pin_x end_y $end_y extra 0]
  incr index
}

# Start the top's branch beside the root
# The delay line between the branch head and clock_top is sized after the
# tree, once the latency of the top's registers is known.
set branch_net [odb::dbNet_create $block clock_branch]
$branch_net setSigType CLOCK
set branch [trunk_cell clock_branch_buffer $trunk_buffer $root_net $branch_net $root_x \
  [expr {$root_y - 4 * $row_height}]]
set ::clock_branch_name [$branch getName]
if {$root_area} {
  place_in_slot $block $branch branch
}
foreach iterm $gate_pins {
  $iterm connect $branch_net
}
set net $branch_net
set ::clock_delay_count [expr {max(1, $::env(CLOCK_DELAY_BUFFERS))}]
if {$::clock_delay_count > 8} {
  utl::error FLW 1025 "The delay line needs $::clock_delay_count buffers, more than its eight slots."
}
for {set k 0} {$k < $::clock_delay_count} {incr k} {
  set next [expr {$k + 1 == $::clock_delay_count ? $top_net : [odb::dbNet_create $block clock_delay_[expr {$k + 1}]]}]
  set delay [trunk_cell clock_delay_buffer_$k $delay_buffer $net $next \
    [expr {$root_x + [dbu 2.0] * ($k % 4 - 1.5)}] [expr {$root_y - (6 + $k / 4) * $row_height}]]
  if {$root_area} {
    place_in_slot $block $delay delay_$k
  }
  set net $next
}
if {$root_area} {
  root_area_blockage $block [concat {root head_0 head_1 head_2 head_3 branch} \
    [lmap k [lsearch -all [lrepeat $::clock_delay_count x] x] {string cat delay_ $k}]]
}
global_connect

# Route the trunk on its own rule
# Double spacing on M5 to M7 keeps the neighbours' coupling off the trunk.
# The kit allows no double width on M4 to M7, whose width tables go from
# the minimum to five times it, and the router gave such a rule the minimum
# width along the whole trunk. M4 keeps the default rule, because double
# spacing there overflowed a gcell edge in the hub, and so does the port's
# net, which crosses the register port's pin field and overflowed an M6 edge
# there. The delay line is rebuilt after the tree, so the rule is given
# again there.
create_ndr -name clock_trunk -spacing {M5:M7 *2}
proc assign_trunk_rule {} {
  foreach net [$::block getNets] {
    if {[regexp {^(clock_root|clock_arm_\w+|clock_branch|clock_delay_\d+|clock_top)$} [$net getName]]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
  }
}
assign_trunk_rule

# Estimate the trunk's wires at their routed values
# The clock estimate (M5) suits the leaf trees. The arms run on M6 and M7,
# and timed at the leaf value they came out about 27 ps late against the
# routed arms at the slow corner.
proc estimate_trunk {} {
  lassign $::env(SLICE_TRUNK_WIRE_RC) resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  estimate_parasitics -placement
}
proc estimate_leaves {} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Match the arms
# Each arm's middle buffer moves off the straight path until the arms'
# latencies agree at the slow corner. Every added micron lengthens both
# wires of the arm, by about 0.25 ps a micron in all.
set_propagated_clock [all_clocks]
# Keep a middle buffer 2 um clear of the spare clusters
# The arms leave the root by the heads' sides, and an arm's middle, moved
# off the straight path to match the arms, can land on a cluster that was
# placed clear of the straight path alone.
set ::spare_boxes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_c(\d+)_} [$inst getName] -> cluster]} continue
  set box [$inst getBBox]
  if {[dict exists $::spare_boxes $cluster]} {
    lassign [dict get $::spare_boxes $cluster] x0 y0 x1 y1
    dict set ::spare_boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set ::spare_boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc clear_of_spares {x y} {
  set clearance [dbu 2.0]
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach box [dict values $::spare_boxes] {
      lassign $box x0 y0 x1 y1
      set dx [expr {max($x0 - $x, 0, $x - $x1)}]
      set dy [expr {max($y0 - $y, 0, $y - $y1)}]
      if {hypot($dx, $dy) >= $clearance} continue
      set x [expr {$x < ($x0 + $x1) / 2 ? $x0 - $clearance : $x1 + $clearance}]
      set moved 1
    }
    if {!$moved} break
  }
  return $x
}

proc place_middle {arm} {
  set head_x [dict get $arm head_x]
  set head_y [dict get $arm head_y]
  set end_x [dict get $arm end_x]
  set end_y [dict get $arm end_y]
  set extra [dict get $arm extra]
  set x [expr {($head_x + $end_x) / 2}]
  set y [expr {$end_y < $head_y ? max($head_y, $end_y) + $extra / 2 : min($head_y, $end_y) - $extra / 2}]
  if {$::env(CLOCK_ROOT_AREA)} {
    set x [clear_of_spares $x $y]
  }
  set inst [dict get $arm middle]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {round($y)}]
}

proc arm_arrivals {arms corner} {
  lmap arm $arms {
    set pin [dict get $arm pin]
    rise_arrival [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] $corner
  }
}

set rate 0.25
for {set round 0} {$round < 8} {incr round} {
  foreach arm $arms {
    place_middle $arm
  }
  estimate_trunk
  set arrivals [arm_arrivals $arms slow]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set spread [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}]
  utl::info FLW 973 [format "Arms round %d: %s ps at the slow corner, spread %.1f ps." \
    $round [join [lmap value $arrivals {format %.1f $value}] " "] $spread]
  if {$spread < 2.0} {
    break
  }
  set arms [lmap arm $arms arrival $arrivals {
    dict set arm extra [expr {[dict get $arm extra] + round(($latest - $arrival) / $rate * $::dbu)}]
  }]
}

estimate_leaves

# Keep the trunk as built
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Build trees below clock_top, the branch head, each clock gate and reg_clk
set leaf_nets {}
foreach name {clock_top clock_branch reg_clk} {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  lappend leaf_nets $name
}
set pending $leaf_nets
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend leaf_nets [$gated getName]
        lappend pending [$gated getName]
      }
    }
  }
}
utl::info FLW 974 "Trees on [llength $leaf_nets] clock nets."
set ::env(CTS_ARGS) [concat [list -clk_nets $leaf_nets] $::env(SLICE_CTS_ARGS)]
