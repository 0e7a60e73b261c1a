# Top clock branch, register files and repair

global block db dbu
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 980 "No rising clock arrival at [get_full_name $pin]."
  }
  expr {($early + $late) / 2}
}

proc mean_rise_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [rise_arrival $pin $corner]}]
  }
  expr {$sum / [llength $pins]}
}

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Read the mean latency of the partition's port registers from its table
# The top's registers talk across the boundary only with these, and they
# sit at the pin corner, earlier than the partition's mean flop.
set table [open $::env(SLICE_WAY_LATENCY)]
gets $table
set count 0
set way_slow 0.0
set way_fast 0.0
while {[gets $table line] >= 0} {
  lassign [split $line ,] pin kind slow_min slow_max fast_min fast_max
  if {$kind ne "flop" || ![regexp $::env(SLICE_WAY_PORT_REGISTERS) $pin]} continue
  set way_slow [expr {$way_slow + ($slow_min + $slow_max) / 2}]
  set way_fast [expr {$way_fast + ($fast_min + $fast_max) / 2}]
  incr count
}
close $table
if {$count == 0} {
  utl::error FLW 987 "No port register of the partition in $::env(SLICE_WAY_LATENCY)."
}
set way_slow [expr {$way_slow / $count}]
set way_fast [expr {$way_fast / $count}]
utl::info FLW 988 [format "%d port registers of the partition at %.1f and %.1f ps from its clock pin." \
  $count $way_slow $way_fast]

# Aim the top's registers at the partitions' port registers
# The aim is the partition pins' arrival, with the trunk at its own wire
# values, plus the table's mean latency of the port registers.
set way_pins [get_pins -of_objects [get_cells [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "emt_way"} continue
  $inst getName
}]] -filter "name == core_clk"]
estimate_trunk
set slow_pins [mean_rise_arrival $way_pins slow]
set fast_pins [mean_rise_arrival $way_pins fast]
estimate_leaves
set slow_aim [expr {$slow_pins + $way_slow}]
set fast_aim [expr {$fast_pins + $way_fast}]
utl::info FLW 989 [format "Partition clock pins at %.1f and %.1f ps; aims %.1f and %.1f ps." \
  $slow_pins $fast_pins $slow_aim $fast_aim]

# Walk the ungated clock buffers below a net
proc tree_nets {net corner} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      lappend found [list [$output getNet] [rise_arrival [sta_pin $output] $corner] $output]
      lappend pending [$output getNet]
    }
  }
  return $found
}

# Return the register clock pins on a tree's nets
proc tree_registers {entries} {
  set pins {}
  foreach entry $entries {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
          && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
        lappend pins [sta_pin $iterm]
      }
    }
  }
  return $pins
}

# Sample the ungated top registers
proc sample_registers {} {
  set top_tree [tree_nets [$::block findNet clock_top] slow]
  lappend top_tree [list [$::block findNet clock_top] 0 NULL]
  set pins {}
  set index 0
  foreach pin [tree_registers $top_tree] {
    if {[incr index] % 8 == 0} {
      lappend pins $pin
    }
  }
  return $pins
}
set register_pins [sample_registers]

# Rebuild the delay line with a given number of buffers
proc build_delay_line {length} {
  set block $::block
  set old {}
  foreach inst [$block getInsts] {
    if {[string match clock_delay_buffer_* [$inst getName]]} {
      unset_dont_touch [get_cells [$inst getName]]
      lappend old $inst
    }
  }
  foreach inst $old {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[$output getName] ne "clock_top"} {
      odb::dbNet_destroy $output
    }
  }
  set branch [$block findInst $::clock_branch_name]
  lassign [$branch getLocation] x y
  set master [$::db findMaster BUFx12_ASAP7_75t_R]
  set row_height [expr {round(1.08 * $::dbu)}]
  set net [[$branch findITerm Y] getNet]
  set top_net [$block findNet clock_top]
  for {set k 0} {$k < $length} {incr k} {
    if {$k + 1 == $length} {
      set next $top_net
    } else {
      set next [odb::dbNet_create $block clock_delay_[expr {$k + 1}]]
      $next setSigType CLOCK
    }
    set inst [odb::dbInst_create $block $master clock_delay_buffer_$k]
    $inst setLocation [expr {$x + round(2.0 * $::dbu) * ($k % 4 - 1)}] [expr {$y - (2 + $k / 4) * $row_height}]
    $inst setPlacementStatus PLACED
    if {$::env(CLOCK_ROOT_AREA)} {
      place_in_slot $block $inst delay_$k
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $next
    set_dont_touch [get_cells clock_delay_buffer_$k]
    set net $next
  }
  if {$::env(CLOCK_ROOT_AREA)} {
    root_area_blockage $block [concat {root head_0 head_1 head_2 head_3 branch} \
      [lmap k [lsearch -all [lrepeat $length x] x] {string cat delay_ $k}]]
  }
  assign_trunk_rule
  global_connect
  estimate_parasitics -placement
}

# Size the delay line
# Each length is measured, and the next is found from the delay per buffer
# that the last two lengths show. The length and the last buffer's size are
# then chosen for the least error summed over both corners, so that the
# ungated top registers follow the partitions' flops at each of them.
proc line_error {} {
  set slow [mean_rise_arrival $::register_pins slow]
  set fast [mean_rise_arrival $::register_pins fast]
  list [expr {abs($slow - $::slow_aim) + abs($fast - $::fast_aim)}] $slow $fast
}
set ::register_pins $register_pins
set ::slow_aim $slow_aim
set ::fast_aim $fast_aim
set length $::clock_delay_count
set tried {}
set per_buffer 25.0
for {set round 0} {$round < 6} {incr round} {
  lassign [line_error] error slow fast
  dict set tried $length [list $error $slow]
  utl::info FLW 981 [format "Delay line of %d: top registers at %.1f and %.1f ps, aims %.1f and %.1f ps." \
    $length $slow $fast $slow_aim $fast_aim]
  if {[dict size $tried] > 1} {
    set lengths [lsort -integer [dict keys $tried]]
    set low [lindex $lengths 0]
    set high [lindex $lengths end]
    set per_buffer [expr {max(10.0, ([lindex [dict get $tried $high] 1] - [lindex [dict get $tried $low] 1]) / ($high - $low))}]
  }
  set wanted [expr {max(1, $length + round(($slow_aim - $slow) / $per_buffer))}]
  set next [expr {min(8, $wanted)}]
  if {[dict exists $tried $next]} {
    break
  }
  set length $next
  build_delay_line $length
}
set best [lindex [lsort -real -stride 2 -index {1 0} $tried] 0]

# Stop where eight buffers leave the registers early by more than one
# The line has eight slots at the root, and the last buffer's size moves the
# registers by less than a buffer.
if {$best == 8 && [lindex [dict get $tried 8] 1] < $slow_aim - $per_buffer} {
  utl::error FLW 1027 [format "The delay line needs more than its eight slots: top registers at %.1f ps with eight, aim %.1f ps." \
    [lindex [dict get $tried 8] 1] $slow_aim]
}
if {$best != $length} {
  set length $best
  build_delay_line $length
}

# Size the line's last buffer for the least error
proc size_last_buffer {length sizes} {
  set last [$::block findInst clock_delay_buffer_[expr {$length - 1}]]
  unset_dont_touch [get_cells [$last getName]]
  set best_size {}
  foreach size $sizes {
    $last swapMaster [$::db findMaster $size]
    estimate_parasitics -placement
    set error [lindex [line_error] 0]
    if {$best_size eq "" || $error < [lindex $best_size 0]} {
      set best_size [list $error $size]
    }
  }
  $last swapMaster [$::db findMaster [lindex $best_size 1]]
  set_dont_touch [get_cells [$last getName]]
  if {$::env(CLOCK_ROOT_AREA)} {
    root_area_blockage $::block [concat {root head_0 head_1 head_2 head_3 branch} \
      [lmap k [lsearch -all [lrepeat $length x] x] {string cat delay_ $k}]]
  }
  estimate_parasitics -placement
  lassign [line_error] error slow fast
  utl::info FLW 985 [format "Delay line of %d ending in %s: top registers at %.1f and %.1f ps." \
    $length [lindex $best_size 1] $slow $fast]
}
set line_sizes {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
size_last_buffer $length $line_sizes

# Hang a clock pin on a tree through a buffer
# The buffer is tried on the six tree nets that arrive nearest to 30 ps
# before the aim, which is about what a hung buffer and its wire add, in
# several sizes and at several places on the way from the net's driver to
# the pin, and the try nearest the aim at the slow corner is kept. The
# nearest nets by distance were tried first, and a clock gate in the top's
# register block then missed its aim by 76 ps (run emt_slice-route-3b). An
# aim earlier than every net takes the earliest net without a buffer.
proc hang_pin {iterm aim tree name} {
  set block $::block
  set dbu $::dbu
  set pin [sta_pin $iterm]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set candidates {}
  set earliest {}
  foreach entry $tree {
    lassign $entry net arrival driver
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
      set earliest $entry
    }
    if {$arrival < $aim - 160.0 || $arrival > $aim - 5.0} continue
    lassign [$driver getAvgXY] found x y
    lappend candidates [list [expr {abs($aim - 30.0 - $arrival)}] $net $x $y]
  }
  if {[llength $candidates] == 0} {
    $iterm connect [lindex $earliest 0]
    estimate_parasitics -placement
    return [list [[lindex $earliest 0] getName] none]
  }
  set candidates [lrange [lsort -real -index 0 $candidates] 0 5]

  $iterm connect [lindex $candidates 0 1]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name ${name}_buffer -net_name ${name}]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  set buffer_input [$buffer_inst findITerm A]
  set best {}
  foreach candidate $candidates {
    lassign $candidate error net driver_x driver_y
    $buffer_input disconnect
    $buffer_input connect $net
    foreach size {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12_ASAP7_75t_R} {
      $buffer_inst swapMaster [$::db findMaster $size]
      foreach fraction {0.1 0.4 0.7} {
        set x [expr {round($pin_x + $fraction * ($driver_x - $pin_x))}]
        set y [expr {round($pin_y + $fraction * ($driver_y - $pin_y))}]
        $buffer_inst setLocation $x $y
        estimate_parasitics -placement
        set miss [expr {abs([rise_arrival $pin slow] - $aim)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
          set best [list $miss $net $size $x $y]
        }
      }
    }
  }
  lassign $best miss net size x y
  $buffer_input disconnect
  $buffer_input connect $net
  $buffer_inst swapMaster [$::db findMaster $size]
  $buffer_inst setLocation $x $y
  set_dont_touch $buffer
  estimate_parasitics -placement
  return [list [$net getName] $size]
}

# Hang each clock gate so that its registers meet the aim
# The time from the gate's clock pin to its registers is measured with the
# gate at the branch head and taken off the aim.
set branch_net [[[$block findInst $::clock_branch_name] findITerm Y] getNet]
set core_tree [tree_nets $branch_net slow]
set index 0
foreach name $::clock_gates {
  set gate [$block findInst $name]
  set clock_pin [$gate findITerm CLK]
  set gated [tree_nets [[$gate findITerm GCLK] getNet] slow]
  lappend gated [list [[$gate findITerm GCLK] getNet] 0 NULL]
  set registers [tree_registers $gated]
  set behind [expr {[mean_rise_arrival $registers slow] - [rise_arrival [sta_pin $clock_pin] slow]}]
  $clock_pin disconnect
  lassign [hang_pin $clock_pin [expr {$slow_aim - $behind}] $core_tree clock_gate_$index] net size
  incr index
  utl::info FLW 984 [format "%s on %s through %s: %d registers at %.1f and %.1f ps." $name $net $size \
    [llength $registers] [mean_rise_arrival $registers slow] [mean_rise_arrival $registers fast]]
}

# Hang each register file clock gate so that its clock pins arrive ahead of
# their launching flops
# The gate's own delay and the wire to the pins are measured with the gate
# where the tree left it and taken off the aim, as for the other gates.
# core_clk gates hang below the branch and reg_clk gates below the port.
set advance $::env(MEMORY_CLOCK_ADVANCE)
set core_tree [tree_nets $branch_net slow]
set trees [dict create core_clk $core_tree reg_clk [tree_nets [$block findNet reg_clk] slow]]
set index 0
foreach entry $::memory_gates {
  lassign $entry name clock
  set gate [$block findInst $name]
  set clock_pin [$gate findITerm CLK]
  set gated [tree_nets [[$gate findITerm GCLK] getNet] slow]
  lappend gated [list [[$gate findITerm GCLK] getNet] 0 NULL]
  set memory_pins {}
  set launch {}
  foreach tree_entry $gated {
    foreach iterm [[lindex $tree_entry 0] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match fakeregfile* [[$inst getMaster] getName]]} continue
      set pin [[$iterm getMTerm] getName]
      lappend memory_pins [list [$inst getName] $pin [sta_pin $iterm]]
      set prefix [string index $pin 0]
      set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && name =~ ${prefix}*_in*"]
      foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} {
          lappend launch $start
        }
      }
    }
  }
  if {[llength $memory_pins] == 0 || [llength $launch] == 0} {
    utl::error FLW 982 "Clock gate $name has [llength $memory_pins] register file pins and [llength $launch] launching flops."
  }
  set pins [lmap memory_pin $memory_pins {lindex $memory_pin 2}]
  set behind [expr {[mean_rise_arrival $pins slow] - [rise_arrival [sta_pin $clock_pin] slow]}]
  set aim [expr {[mean_rise_arrival $launch slow] - $advance - $behind}]
  $clock_pin disconnect
  set tree [dict get $trees $clock]
  set earliest [tcl::mathfunc::min {*}[lmap tree_entry $tree {lindex $tree_entry 1}]]

  # Take reg_clk's port net where the aim lies ahead of its whole tree
  # The register domain's tree is two levels deep, and its write gate's
  # pins arrived 10 ps after their launching flops from the tree's first
  # net (run emt_slice-route-7a).
  if {$clock eq "reg_clk" && $aim < $earliest - 5.0} {
    $clock_pin connect [$block findNet reg_clk]
    estimate_parasitics -placement
    set net reg_clk
    set size none
  } else {
    lassign [hang_pin $clock_pin $aim $tree memory_clock_$index] net size
  }
  incr index
  foreach memory_pin $memory_pins {
    lassign $memory_pin inst pin sta
    utl::info FLW 983 [format "%s/%s through %s on %s through %s: %.1f and %.1f ps ahead of its %d launching flops." \
      $inst $pin $name $net $size [expr {[mean_rise_arrival $launch slow] - [rise_arrival $sta slow]}] \
      [expr {[mean_rise_arrival $launch fast] - [rise_arrival $sta fast]}] [llength $launch]]
  }
}

# Size the line's last buffer again under the loads hung on the tree
# Each hung buffer and its wire load the line and clock_top, and the
# ungated registers then arrive later than the line was sized for.
size_last_buffer $length $line_sizes

# Remove tree buffers left without loads
# The clock gates hung on the branch head while the tree was built, and the
# buffers that served them there may now drive nothing.
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
}

global_connect
detailed_placement
estimate_parasitics -placement

# Keep the built trees
# Repair would otherwise resize clock buffers and move the registers off
# the aims set above.
set pending [list [[$block findBTerm core_clk] getNet] [[$block findBTerm reg_clk] getNet]]
set kept 0
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    if {[$output getNet] eq "NULL"} continue
    set_dont_touch [get_cells [$inst getName]]
    incr kept
    lappend pending [$output getNet]
  }
}
utl::info FLW 986 "Kept $kept clock buffers and gates as built."

# Time the port budgets against the tree
set ::clock_tree_built 1
source $::env(SLICE_FLOW_SDC)
estimate_parasitics -placement

# Free the delay cells for hold repair
# Most hold repair falls on the scan links, where one delay cell takes the
# place of several small buffers. The platform bars them with its weak cells.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Check the trunk cells at the root
if {$::env(CLOCK_ROOT_AREA)} {
  check_root_area $block
}

# Report the tree and the timing after repair
set report $::env(REPORTS_DIR)/4_slice_clock.rpt
set out [open $report w]
puts $out [format "partition aim: top registers at %.1f ps (slow) and %.1f ps (fast)" $slow_aim $fast_aim]
puts $out [format "top registers: %.1f ps (slow) and %.1f ps (fast), delay line of %d" \
  [mean_rise_arrival $register_pins slow] [mean_rise_arrival $register_pins fast] $length]
foreach pin $way_pins {
  puts $out [format "%s: %.1f ps (slow) %.1f ps (fast)" [get_full_name $pin] \
    [rise_arrival $pin slow] [rise_arrival $pin fast]]
}
close $out
report_clock_skew -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $report
