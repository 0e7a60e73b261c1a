# Timing across the partition boundary

set cross_start [clock milliseconds]
set cross_csv $prefix.cross_boundary.csv
set cross_rpt $prefix.cross_boundary.rpt
file delete -force $cross_csv $cross_rpt
set near_window 10.0
set arm_growth 20.0
set copies {u_way0 u_way1 u_way2 u_way3}
puts "cross-boundary timing of [join $copies {, }]"

# Fail with the flat run's own failures so far
proc cross_fail {message} {
  global failures
  puts "FAIL: [join [concat $failures [list "cross-boundary: $message"]] {; }]"
  exit 1
}

# Check that every copy is linked
foreach way $copies {
  if {$way ni $ways} {
    cross_fail "partition copy $way missing"
  }
}

# Index the registers and memories by name
# Integrated clock gates have a clock pin too, but they are not pipeline
# registers.
set register_clock {}
foreach pin $clock_pins {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate]} continue
  dict lappend register_clock [get_full_name $cell] $pin
}
set top_regs [lmap cell $top_registers {
  if {[get_property $cell is_clock_gate]} continue
  set cell
}]

# Return the registers of the given pins, inside one copy or in the top
# Scan inputs are passed by, because each flop's output also reaches the
# next flop of its chain there.
proc registers_of {pins where} {
  global register_clock
  set found {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0 || [regexp {/S[IE]$} $name]} continue
    set cell [string range $name 0 [expr {$slash - 1}]]
    if {![dict exists $register_clock $cell]} continue
    if {$where eq "top" ? [string first / $cell] >= 0 : ![string match $where/* $cell]} continue
    dict set found $cell 1
  }
  dict keys $found
}

# Return count, mean, minimum and maximum of the early or late clock arrival
proc arrival_stats {cells which} {
  global register_clock
  set property [expr {$which eq "late" ? "arrival_max_rise" : "arrival_min_rise"}]
  set values {}
  foreach cell $cells {
    foreach pin [dict get $register_clock $cell] {
      set value [get_property $pin $property]
      if {[string is double -strict $value]} {
        lappend values $value
      }
    }
  }
  if {[llength $values] == 0} {
    return {0 na na na}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [llength $values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Return the worst slack, its end points and the paths near failing
# One path is taken to each endpoint, so the count is of endpoints. The hold
# repair cells on the worst path and their delay are counted too.
proc path_summary {delay count args} {
  global near_window
  set ends [find_timing_paths -path_delay $delay -group_path_count $count \
    -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args]
  if {[llength $ends] == 0} {
    return [dict create paths 0 worst na near na from {} to {} hold_cells na hold_delay na]
  }
  set worst ""
  set near 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end $end
    }
    if {$slack < $near_window} {
      incr near
    }
  }
  set hold_cells 0
  set hold_delay 0.0
  set previous ""
  foreach point [get_property $worst_end points] {
    set arrival [get_property $point arrival]
    if {[regexp {^hold[0-9]+/} [get_full_name [get_property $point pin]]] && $previous ne ""
        && [get_property [get_property $point pin] direction] eq "output"} {
      incr hold_cells
      set hold_delay [expr {$hold_delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  dict create paths [llength $ends] worst $worst near $near \
    from [get_full_name [get_property $worst_end startpoint]] \
    to [get_full_name [get_property $worst_end endpoint]] \
    hold_cells $hold_cells hold_delay $hold_delay
}

# Return the cells of registers given by name
proc cells_of {names} {
  lmap name $names {get_cells -of_objects [lindex [dict get $::register_clock $name] 0]}
}

# Format a figure, or na where none was measured
proc figure {value {digits 1}} {
  if {$value eq "na" || $value eq ""} {
    return na
  }
  format "%.${digits}f" $value
}

# Collect the rows of the figures file
set csv_rows {}
proc csv_row {copy name value} {
  global csv_rows
  lappend csv_rows "$copy,$name,$value"
}

# Sum the top's cell area
# Taps, fill and decap are left out, as in the targets of the slice.
set top_area 0.0
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell is_memory] || [get_property $cell is_macro]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} continue
  set top_area [expr {$top_area + [get_property $cell area]}]
}
puts [format "top cell area %.1f um2" $top_area]
if {$top_area <= 0.0} {
  cross_fail "no cell area in the top"
}

# Trace each copy's ports to its port registers and the top's registers
# An input that reaches more than half the copy's registers is a reset or
# enable fanned out to every flop. Its paths are timed with the other inputs,
# but it marks no port register.
set broad_launch {}
foreach way $copies {
  set way_count [llength [lsearch -all -glob [dict keys $register_clock] $way/*]]
  set inputs {}
  set outputs {}
  set port_in {}
  set port_out {}
  set launch {}
  set capture {}
  set broad {}
  set key_pins {}
  set other_in_pins {}
  set result_pins {}
  set other_out_pins {}
  foreach pin [get_pins -of_objects [get_cells $way]] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {[get_property $pin direction] eq "input"} {
      set starts [registers_of [get_fanin -to $pin -startpoints_only] top]
      if {[llength $starts] == 0} continue
      set ends [registers_of [get_fanout -from $pin -endpoints_only] $way]
      if {[llength $ends] == 0} continue
      lappend inputs $pin
      if {[string match lkp_key* $port]} {
        lappend key_pins $pin
      } else {
        lappend other_in_pins $pin
      }
      if {[llength $ends] > $way_count / 2} {
        lappend broad $port
        foreach cell $starts {
          dict set broad_launch $cell 1
        }
        continue
      }
      foreach cell $starts {
        dict set launch $cell 1
      }
      foreach cell $ends {
        dict set port_in $cell 1
      }
    } else {
      set ends [registers_of [get_fanout -from $pin -endpoints_only] top]
      if {[llength $ends] == 0} continue
      set starts [registers_of [get_fanin -to $pin -startpoints_only] $way]
      if {[llength $starts] == 0} continue
      lappend outputs $pin
      if {[regexp {^res_(hit|fence_hit|data)} $port]} {
        lappend result_pins $pin
      } else {
        lappend other_out_pins $pin
      }
      foreach cell $starts {
        dict set port_out $cell 1
      }
      foreach cell $ends {
        dict set capture $cell 1
      }
    }
  }
  puts "$way: [llength $inputs] inputs and [llength $outputs] outputs to top registers,\
    [dict size $port_in] input and [dict size $port_out] output port registers,\
    [dict size $launch] launching and [dict size $capture] capturing top registers"
  if {[llength $broad] > 0} {
    puts "$way: [join $broad {, }] reaches every register, timed but marks no port register"
  }
  if {[llength $inputs] == 0} {
    cross_fail "no input of $way comes from a top register"
  }
  if {[llength $outputs] == 0} {
    cross_fail "no output of $way reaches a top register"
  }
  if {[dict size $port_in] == 0 || [dict size $port_out] == 0} {
    cross_fail "no port register found in $way"
  }
  dict set boundary $way [dict create \
    port_in [dict keys $port_in] port_out [dict keys $port_out] \
    launch [dict keys $launch] capture [dict keys $capture] \
    key $key_pins other_in $other_in_pins result $result_pins other_out $other_out_pins]
}

# Measure the clock arrivals at each copy and at the registers it talks to
foreach way $copies {
  set pin [get_pins $way/core_clk]
  set pin_early [get_property $pin arrival_min_rise]
  set pin_late [get_property $pin arrival_max_rise]
  csv_row $way clock_pin_early_ps [figure $pin_early]
  csv_row $way clock_pin_late_ps [figure $pin_late]
  set ports [concat [dict get $boundary $way port_in] [dict get $boundary $way port_out]]
  foreach {group cells} [list port_registers $ports launching_registers [dict get $boundary $way launch] \
      capturing_registers [dict get $boundary $way capture]] {
    foreach which {early late} {
      lassign [arrival_stats $cells $which] count mean low high
      if {$count == 0} {
        cross_fail "no clock arrival at the $group of $way"
      }
      if {$which eq "early"} {
        csv_row $way ${group}_count $count
      }
      csv_row $way ${group}_${which}_mean_ps [figure $mean]
      csv_row $way ${group}_${which}_min_ps [figure $low]
      csv_row $way ${group}_${which}_max_ps [figure $high]
      dict set clocks $way $group $which [list $count $mean $low $high]
    }
  }
  dict set clocks $way pin [list $pin_early $pin_late]
  puts [format "%s: clock pin %.1f/%.1f ps, port registers %.1f ps late mean, launching %.1f, capturing %.1f" $way \
    $pin_early $pin_late [lindex [dict get $clocks $way port_registers late] 1] \
    [lindex [dict get $clocks $way launching_registers late] 1] [lindex [dict get $clocks $way capturing_registers late] 1]]
}

# Time the paths into and out of each copy by group
# Only paths between the top's registers and the copy count, so the scan
# ports, which meet top ports alone, are left out.
proc group_slacks {way} {
  global boundary top_regs
  set slacks {}
  foreach group {key other_in result other_out} {
    set pins [dict get $boundary $way $group]
    foreach delay {max min} {
      if {[llength $pins] == 0} {
        dict set slacks $group $delay [dict create paths 0 worst na near na from {} to {} hold_cells na hold_delay na]
        continue
      }
      if {$group in {key other_in}} {
        dict set slacks $group $delay [path_summary $delay 20000 -from $top_regs -through $pins]
      } else {
        dict set slacks $group $delay [path_summary $delay 20000 -through $pins -to $top_regs]
      }
    }
  }
  return $slacks
}

foreach way $copies {
  set slacks [group_slacks $way]
  dict set timing $way $slacks
  set paths_in 0
  set paths_out 0
  foreach group {key other_in result other_out} {
    foreach delay {max min} {
      set summary [dict get $slacks $group $delay]
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      csv_row $way ${check}_${group}_worst_ps [figure [dict get $summary worst]]
      csv_row $way ${check}_${group}_near_paths [dict get $summary near]
      csv_row $way ${check}_${group}_paths [dict get $summary paths]
      if {$group in {key other_in}} {
        incr paths_in [dict get $summary paths]
      } else {
        incr paths_out [dict get $summary paths]
      }
    }
  }
  puts [format "%s: setup key %s, other in %s, result %s, other out %s ps; hold %s, %s, %s, %s ps" $way \
    {*}[lmap group {key other_in result other_out} {figure [dict get $slacks $group max worst]}] \
    {*}[lmap group {key other_in result other_out} {figure [dict get $slacks $group min worst]}]]
  if {$paths_in == 0} {
    cross_fail "no timed path into $way"
  }
  if {$paths_out == 0} {
    cross_fail "no timed path out of $way"
  }
}

# Count the top's buffers and delay cells between its registers and each copy
# Hold repair names its cells hold<n>. A cell that serves several copies, as
# in the key broadcast tree, counts for each of them and once in the total.
set all_repeaters {}
foreach way $copies {
  set repeaters {}
  foreach group {key other_in result other_out} {
    foreach pin [dict get $boundary $way $group] {
      if {$group in {key other_in}} {
        set cone [get_fanin -to $pin -only_cells]
      } else {
        set cone [get_fanout -from $pin -only_cells]
      }
      foreach cell $cone {
        set name [get_full_name $cell]
        if {$name eq "" || [string first / $name] >= 0} continue
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} continue
        dict set repeaters $name [list $group [get_property $cell area] [get_property $cell ref_name]]
        dict set all_repeaters $name [list [get_property $cell area] [get_property $cell ref_name]]
      }
    }
  }
  set counts [dict create all 0 hold 0 delay 0]
  set areas [dict create all 0.0 hold 0.0 delay 0.0]
  foreach group {key other_in result other_out} {
    dict set counts hold_$group 0
  }
  dict for {name info} $repeaters {
    lassign $info group area ref
    set kinds all
    if {[regexp {^hold[0-9]+$} $name]} {
      lappend kinds hold hold_$group
    }
    if {[string match HB* $ref]} {
      lappend kinds delay
    }
    foreach kind $kinds {
      dict incr counts $kind
      if {[dict exists $areas $kind]} {
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
      }
    }
  }
  foreach kind {all hold delay} {
    csv_row $way repeaters_${kind}_count [dict get $counts $kind]
    csv_row $way repeaters_${kind}_area_um2 [figure [dict get $areas $kind] 2]
  }
  csv_row $way repeaters_hold_share_pct [figure [expr {100.0 * [dict get $areas hold] / $top_area}] 2]
  foreach group {key other_in result other_out} {
    if {[llength [dict get $boundary $way $group]] == 0} {
      csv_row $way repeaters_hold_${group}_count na
    } else {
      csv_row $way repeaters_hold_${group}_count [dict get $counts hold_$group]
    }
  }
  dict set buffers $way [list $counts $areas]
  puts [format "%s: %d buffers and inverters (%.1f um2), of them %d hold repair cells (%.1f um2, %.2f%% of the top) and %d delay cells" \
    $way [dict get $counts all] [dict get $areas all] [dict get $counts hold] [dict get $areas hold] \
    [expr {100.0 * [dict get $areas hold] / $top_area}] [dict get $counts delay]]
}
set total_hold 0
set total_hold_area 0.0
set total_area 0.0
dict for {name info} $all_repeaters {
  lassign $info area ref
  set total_area [expr {$total_area + $area}]
  if {[regexp {^hold[0-9]+$} $name]} {
    incr total_hold
    set total_hold_area [expr {$total_hold_area + $area}]
  }
}
csv_row all repeaters_all_count [dict size $all_repeaters]
csv_row all repeaters_all_area_um2 [figure $total_area 2]
csv_row all repeaters_hold_count $total_hold
csv_row all repeaters_hold_area_um2 [figure $total_hold_area 2]
csv_row all repeaters_hold_share_pct [figure [expr {100.0 * $total_hold_area / $top_area}] 2]
csv_row all top_cell_area_um2 [figure $top_area 2]

# Place every hold repair cell of the top by the unit it feeds
# A cell counts for the unit of its first endpoint, a register, memory or
# port of the top, or a copy.
set top_hold 0
set top_hold_area 0.0
set hold_units {}
foreach cell [get_cells -quiet hold*] {
  if {![regexp {^hold[0-9]+$} [get_full_name $cell]]} continue
  incr top_hold
  set area [get_property $cell area]
  set top_hold_area [expr {$top_hold_area + $area}]
  set ends [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only]
  set unit unconnected
  if {[llength $ends] > 0} {
    set unit [lindex [split [get_full_name [lindex $ends 0]] ./\[] 0]
  }
  dict incr hold_units $unit
}
csv_row all top_hold_count $top_hold
csv_row all top_hold_share_pct [figure [expr {100.0 * $top_hold_area / $top_area}] 2]
set hold_ranking [lsort -integer -decreasing -stride 2 -index 1 $hold_units]
foreach {unit count} $hold_ranking {
  csv_row all top_hold_${unit}_count $count
}
puts [format "boundary buffers and inverters: %d (%.1f um2), %d of them hold repair cells; top hold repair cells: %d, %.2f%% of %.1f um2" \
  [dict size $all_repeaters] $total_area $total_hold $top_hold [expr {100.0 * $top_hold_area / $top_area}] $top_area]

# Return the worst slack over the groups, or na
proc worst_of {slacks groups delay} {
  set values {}
  foreach group $groups {
    set value [dict get $slacks $group $delay worst]
    if {$value ne "na"} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return na
  }
  tcl::mathfunc::min {*}$values
}

# Shift a slack, passing na through
proc shifted {value shift} {
  if {$value eq "na"} {
    return na
  }
  expr {$value + $shift}
}

# Derive the margins against a longer clock arm
# A later clock at a copy moves its captures and launches alike, and the
# top's registers stay put. Into the copy setup gains the growth and hold
# loses it; out of the copy setup loses it and hold gains it.
set derived {}
set checks {setup_in {key other_in} max 1 hold_in {key other_in} min -1 \
  setup_out {result other_out} max -1 hold_out {result other_out} min 1}
foreach way $copies {
  set slacks [dict get $timing $way]
  foreach {check groups delay sign} $checks {
    set margin [shifted [worst_of $slacks $groups $delay] [expr {$sign * $arm_growth}]]
    dict set derived $way $check $margin
    csv_row $way arm_${check}_derived_ps [figure $margin]
  }
}

# Lengthen each copy's arm by the growth and time again
# The last wire of the arm, from the top's arm buffer to the buffers inside
# the copy, takes the growth on every arc. A latency set on the copy's pin is
# of no use here: the source latency is refused on a pin that defines no
# clock, and the network latency is ignored on a propagated clock. The
# annotated delay is derated like any wire, so the copy's clock moves by
# the growth times the early and the late derate.
proc arm_arcs {way} {
  set outside [get_nets -of_objects [get_pins $way/core_clk]]
  set driver [get_pins -of_objects $outside -filter "direction == output"]
  set arcs {}
  foreach load [get_pins -quiet -of_objects [get_nets -quiet $way/core_clk] -filter "direction == input"] {
    if {[get_property $load is_hierarchical]} continue
    foreach edge [get_timing_edges -from $driver -to $load] {
      foreach arc [$edge timing_arcs] {
        lappend arcs [list $edge $arc {*}[$edge arc_delays $arc] $load]
      }
    }
  }
  return $arcs
}

# Set the arm's arcs to their base delay and an added amount (ps)
proc set_arm {arcs add} {
  set scene [sta::cmd_scene]
  foreach item $arcs {
    lassign $item edge arc base_min base_max
    sta::set_arc_delay $edge $arc $scene min [expr {$base_min + $add * 1e-12}]
    sta::set_arc_delay $edge $arc $scene max [expr {$base_max + $add * 1e-12}]
  }
}

# Return the early and late clock arrival just inside the copy
proc arm_arrival {arcs} {
  set load [lindex $arcs 0 4]
  list [get_property $load arrival_min_rise] [get_property $load arrival_max_rise]
}

set measured {}
foreach way $copies {
  set arcs [arm_arcs $way]
  if {[llength $arcs] == 0} {
    puts "$way: no wire arc found at the arm's end, growth not applied"
    foreach {check groups delay sign} $checks {
      csv_row $way arm_${check}_measured_ps na
    }
    continue
  }
  lassign [arm_arrival $arcs] base_early base_late
  set_arm $arcs $arm_growth
  lassign [arm_arrival $arcs] early late
  set shift_early [expr {$early - $base_early}]
  set shift_late [expr {$late - $base_late}]
  set slacks [group_slacks $way]
  set_arm $arcs 0.0
  lassign [arm_arrival $arcs] early late
  if {abs($early - $base_early) > 0.01 || abs($late - $base_late) > 0.01} {
    cross_fail "clock arm of $way not restored after the growth"
  }
  dict set arm_moves $way [list $shift_early $shift_late]
  csv_row $way arm_shift_early_ps [figure $shift_early 2]
  csv_row $way arm_shift_late_ps [figure $shift_late 2]
  foreach {check groups delay sign} $checks {
    set margin [worst_of $slacks $groups $delay]
    dict set measured $way $check $margin
    csv_row $way arm_${check}_measured_ps [figure $margin]
  }
  puts [format "%s: arm %d arcs moved by %.2f/%.2f ps; margins setup in %s, hold in %s, setup out %s, hold out %s ps" \
    $way [llength $arcs] $shift_early $shift_late \
    {*}[lmap check {setup_in hold_in setup_out hold_out} {figure [dict get $measured $way $check]}]]
}

# Pick the copy with the longest legs
# A leg is the top's share of a boundary path, from the launching register's
# output to the first pin inside the copy, or from the last pin inside it to
# the capturing register. Its mean over the key and result paths ranks the
# copies.
proc top_leg {way pins direction} {
  global top_regs
  if {$direction eq "in"} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -from $top_regs -through $pins]
  } else {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -through $pins -to $top_regs]
  }
  set sum 0.0
  set count 0
  foreach end $ends {
    set points [get_property $end points]
    set inside {}
    foreach point $points {
      if {[string match $way/* [get_full_name [get_property $point pin]]]} {
        lappend inside [get_property $point arrival]
      }
    }
    if {[llength $inside] == 0} continue
    if {$direction eq "in"} {
      set leg [expr {[lindex $inside 0] - [get_property [lindex $points 0] arrival]}]
    } else {
      set leg [expr {[get_property [lindex $points end] arrival] - [lindex $inside end]}]
    }
    set sum [expr {$sum + $leg}]
    incr count
  }
  expr {$count ? $sum / $count : "na"}
}

# Return the data inputs of registers, without clock and scan pins
proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_register_clock] || [regexp {/S[IE]$} [get_full_name $pin]]} continue
      lappend pins $pin
    }
  }
  return $pins
}

set far ""
set far_legs 0.0
foreach way $copies {
  set key_leg [top_leg $way [dict get $boundary $way key] in]
  set result_leg [top_leg $way [dict get $boundary $way result] out]
  csv_row $way key_leg_mean_ps [figure $key_leg]
  csv_row $way result_leg_mean_ps [figure $result_leg]
  dict set legs $way [list $key_leg $result_leg]
  if {$key_leg eq "na" || $result_leg eq "na"} continue
  if {$far eq "" || $key_leg + $result_leg > $far_legs} {
    set far $way
    set far_legs [expr {$key_leg + $result_leg}]
  }
}
if {$far eq ""} {
  cross_fail "no key or result arrival measured at any copy"
}
puts "farthest copy: $far"

# Trace the lookup pipeline of the farthest copy
# Inside the copy each stage is the registers and memories reached from the
# stage before that no earlier stage holds. The top's stages are traced back
# from the result pins. The reset synchronizer feeds every stage and is
# passed by.
set stage_cells(1) [dict get $boundary $far port_in]
set assigned {}
foreach cell $stage_cells(1) {
  dict set assigned $cell 1
}
for {set edge 1} {$edge < 6} {incr edge} {
  set outs [get_pins -of_objects [cells_of $stage_cells($edge)] -filter "direction == output"]
  set next {}
  foreach cell [registers_of [get_fanout -from $outs -endpoints_only] $far] {
    if {[dict exists $assigned $cell]} continue
    dict set assigned $cell 1
    lappend next $cell
  }
  if {[llength $next] == 0} {
    cross_fail "pipeline of $far ends at E$edge"
  }
  set stage_cells([expr {$edge + 1}]) $next
}
set outputs_at_e6 0
foreach cell [dict get $boundary $far port_out] {
  if {$cell in $stage_cells(6)} {
    incr outputs_at_e6
  }
}
puts "$far pipeline: [join [lmap edge {1 2 3 4 5 6} {format "E%d %d" $edge [llength $stage_cells($edge)]}] {, }] registers and memories;\
  $outputs_at_e6 of [llength [dict get $boundary $far port_out]] output registers at E6"

# Trace the top's stages back from the result pins
set result_ports [get_ports res_*]
set stage_cells(10) [registers_of [get_fanin -to $result_ports -startpoints_only] top]
set skip $broad_launch
foreach cell $stage_cells(10) {
  dict set skip $cell 1
}
foreach edge {9 8} {
  set next {}
  foreach cell [registers_of [get_fanin -to [data_pins [cells_of $stage_cells([expr {$edge + 1}])]] -startpoints_only] top] {
    if {[dict exists $skip $cell]} continue
    dict set skip $cell 1
    lappend next $cell
  }
  if {[llength $next] == 0} {
    cross_fail "no E$edge registers behind the result pins"
  }
  set stage_cells($edge) $next
}
set stage_cells(0) [registers_of [get_fanin -to [dict get $boundary $far key] -startpoints_only] top]
set stage_cells(7) [dict get $boundary $far capture]

# Time each stage boundary of the far leg
proc stage_row {key label args} {
  global stage_rows
  set summary [path_summary max 1 {*}$args]
  lappend stage_rows [list $key $label [dict get $summary worst] [dict get $summary from] [dict get $summary to] \
    [dict get $summary hold_cells] [dict get $summary hold_delay]]
}

set stage_rows {}
stage_row pins_e0 "pins to E0" -from [get_ports lkp_key*] -to [cells_of $stage_cells(0)]
stage_row e0_e1 "E0 to E1, broadcast" -from [cells_of [dict get $boundary $far launch]] -to [cells_of $stage_cells(1)]
stage_row e0_e1_bank "E0 to E1, overflow search" -from [cells_of $stage_cells(0)] -to $top_regs
foreach edge {1 2 3 4 5} {
  stage_row e${edge}_e[expr {$edge + 1}] "E$edge to E[expr {$edge + 1}]" \
    -from [cells_of $stage_cells($edge)] -to [cells_of $stage_cells([expr {$edge + 1}])]
}
stage_row e6_e7 "E6 to E7, return" -from [cells_of $stage_cells(6)] -to [cells_of $stage_cells(7)]
stage_row e7_e8 "E7 to E8, merge of $far" -from [cells_of $stage_cells(7)] -to [cells_of $stage_cells(8)]
stage_row e7_e8_all "E7 to E8, merge of all" -to [cells_of $stage_cells(8)]
stage_row e8_e9 "E8 to E9" -from [cells_of $stage_cells(8)] -to [cells_of $stage_cells(9)]
stage_row e9_e10 "E9 to E10" -from [cells_of $stage_cells(9)] -to [cells_of $stage_cells(10)]
stage_row e10_pins "E10 to pins" -from [cells_of $stage_cells(10)] -to $result_ports
foreach row $stage_rows {
  lassign $row key label worst from to hold_cells hold_delay
  csv_row $far stage_${key}_setup_ps [figure $worst]
  csv_row $far stage_${key}_hold_cells $hold_cells
  csv_row $far stage_${key}_hold_delay_ps [figure $hold_delay]
  puts [format "  %-28s %8s ps  %s -> %s" $label [figure $worst] $from $to]
}

# Find what fails first under the growth
set first_check ""
foreach way $copies {
  foreach check {setup_in hold_in setup_out hold_out} {
    set margin [dict get $derived $way $check]
    if {[dict exists $measured $way $check]} {
      set margin [dict get $measured $way $check]
    }
    if {$margin eq "na"} continue
    if {$first_check eq "" || $margin < $first_margin} {
      set first_check $check
      set first_way $way
      set first_margin $margin
    }
  }
}
if {$first_check eq ""} {
  cross_fail "no margin measured against the arm growth"
}
csv_row $first_way arm_first_${first_check}_ps [figure $first_margin]

# Write the figures
set file [open $cross_csv w]
puts $file "copy,figure,value"
foreach row $csv_rows {
  puts $file $row
}
close $file

# Write the report
set names {key "key" other_in "other in" result "result" other_out "other out"}
set file [open $cross_rpt w]
puts $file "Cross-boundary timing at the $corner corner, in ps unless marked"
puts $file ""
puts $file "Clock arrival, early/late at the clock pin, late mean (min to max) at the registers"
puts $file [format "%-7s %-13s %-25s %-25s %-25s" copy "clock pin" "port registers" "top, launching" "top, capturing"]
foreach way $copies {
  set cells [lmap group {port_registers launching_registers capturing_registers} {
    lassign [dict get $clocks $way $group late] count mean low high
    format "%.1f (%.1f to %.1f)" $mean $low $high
  }]
  lassign [dict get $clocks $way pin] early late
  puts $file [format "%-7s %-13s %-25s %-25s %-25s" $way [format "%.1f/%.1f" $early $late] {*}$cells]
}
puts $file ""
puts $file "Worst slack by group, with the endpoints within $near_window ps of failing in brackets"
puts $file [format "%-7s %-6s %-14s %-14s %-14s %-14s" copy check key "other in" result "other out"]
foreach way $copies {
  foreach delay {max min} {
    set values [lmap group {key other_in result other_out} {
      set summary [dict get $timing $way $group $delay]
      format "%s (%s)" [figure [dict get $summary worst]] [dict get $summary near]
    }]
    puts $file [format "%-7s %-6s %-14s %-14s %-14s %-14s" $way [expr {$delay eq "max" ? "setup" : "hold"}] {*}$values]
  }
}
puts $file ""
puts $file "Worst path of each copy by check"
foreach way $copies {
  foreach delay {max min} {
    set worst ""
    foreach group {key other_in result other_out} {
      set summary [dict get $timing $way $group $delay]
      if {[dict get $summary worst] eq "na"} continue
      if {$worst eq "" || [dict get $summary worst] < [dict get $worst worst]} {
        set worst $summary
        set worst_group $group
      }
    }
    if {$worst eq ""} continue
    puts $file [format "%-7s %-6s %8s  %s -> %s (%s)" $way [expr {$delay eq "max" ? "setup" : "hold"}] \
      [figure [dict get $worst worst]] [dict get $worst from] [dict get $worst to] [dict get $names $worst_group]]
  }
}
puts $file ""
puts $file [format "Top buffers and inverters between the top's registers and each copy, top cell area %.1f um2" $top_area]
puts $file [format "%-7s %-8s %-10s %-11s %-11s %-9s" copy cells "area um2" "hold cells" "hold area" "HB cells"]
foreach way $copies {
  lassign [dict get $buffers $way] counts areas
  puts $file [format "%-7s %-8d %-10.1f %-11d %-11s %-9d" $way [dict get $counts all] [dict get $areas all] \
    [dict get $counts hold] [format "%.1f (%.2f%%)" [dict get $areas hold] [expr {100.0 * [dict get $areas hold] / $top_area}]] \
    [dict get $counts delay]]
}
puts $file [format "%-7s %-8d %-10.1f %-11d %-11s" "all" [dict size $all_repeaters] $total_area $total_hold \
  [format "%.1f (%.2f%%)" $total_hold_area [expr {100.0 * $total_hold_area / $top_area}]]]
puts $file [format "Hold repair cells in the whole top: %d, %.2f%% of its cell area, by the unit they feed: %s" \
  $top_hold [expr {100.0 * $top_hold_area / $top_area}] \
  [join [lmap {unit count} [lrange $hold_ranking 0 9] {format "%s %d" $unit $count}] {, }]]
puts $file ""
puts $file [format "Margins against a %.0f ps longer clock arm at one copy" $arm_growth]
puts $file "Derived: setup into the copy gains the growth and hold into it loses it; out of the copy setup loses it and hold gains it."
if {[info exists arm_moves]} {
  lassign [dict get $arm_moves [lindex [dict keys $arm_moves] 0]] shift_early shift_late
  puts $file [format "Measured: the growth added to the arm's last wire, which moves the copy's clock by %.1f ps early and %.1f ps late, and the copy timed again." \
    $shift_early $shift_late]
}
puts $file [format "%-7s %-9s %-18s %-18s %-18s %-18s" copy method "setup into" "hold into" "setup out of" "hold out of"]
foreach way $copies {
  puts $file [format "%-7s %-9s %-18s %-18s %-18s %-18s" $way derived \
    {*}[lmap check {setup_in hold_in setup_out hold_out} {figure [dict get $derived $way $check]}]]
  if {[dict exists $measured $way]} {
    puts $file [format "%-7s %-9s %-18s %-18s %-18s %-18s" $way measured \
      {*}[lmap check {setup_in hold_in setup_out hold_out} {figure [dict get $measured $way $check]}]]
  }
}
set first_words [dict get {setup_in "setup into" hold_in "hold into" setup_out "setup out of" hold_out "hold out of"} $first_check]
puts $file [format "First to fail: %s %s, %s ps left" $first_words $first_way [figure $first_margin]]
puts $file ""
lassign [dict get $legs $far] key_leg result_leg
puts $file [format "Lookup pipeline of %s, the copy with the longest legs in the top (key %.1f ps, result %.1f ps mean)" $far $key_leg $result_leg]
puts $file [format "%-28s %8s  %-12s %s" boundary setup "hold cells" "worst path"]
foreach row $stage_rows {
  lassign $row key label worst from to hold_cells hold_delay
  puts $file [format "%-28s %8s  %-12s %s -> %s" $label [figure $worst] \
    [expr {$hold_cells eq "na" ? "na" : "$hold_cells, [figure $hold_delay]"}] $from $to]
}
close $file

puts [format "cross-boundary %s: under a %.0f ps arm growth %s %s fails first with %s ps left, far copy %s, %.1f s" \
  $corner $arm_growth $first_words $first_way [figure $first_margin] $far [expr {([clock milliseconds] - $cross_start) / 1000.0}]]
