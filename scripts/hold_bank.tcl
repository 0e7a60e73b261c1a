# Hold into the overflow bank

set corner $::env(HOLD_CORNER)
set out_dir $::env(HOLD_DIR)
set results $::env(TOP_RESULTS)
set platform $::env(PLATFORM_DIR)
set bank [expr {[info exists ::env(HOLD_BANK)] ? $::env(HOLD_BANK) : "u_overflow_bank"}]
set key [expr {[info exists ::env(HOLD_KEY)] ? $::env(HOLD_KEY) : "u_key_stage.key_value"}]
file mkdir $out_dir
set prefix $out_dir/$corner.hold_bank
set corner_tag [dict get {slow SS fast FF} $corner]
puts "hold into $bank at the $corner corner"

# Stop with a message
proc fail {message} {
  puts "FAIL: hold-bank: $message"
  exit 1
}

# Read the corner's cells, register files and partition view
# The files are named as the flow names them, as in flat timing.
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
                     OA_${vt}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner_tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach memory {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_liberty $::env(WAY_VIEWS)/emt_way_$corner.lib

# Read the routed top, its wires and constraints
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

# Fail on driven nets without extracted wires
# Outputs that drive nothing have no wire and are passed by.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "no parasitic annotation summary"
}
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name] || [string match {*[ ]*} $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || $net eq "NULL"} continue
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  if {$loads + [llength [get_ports -quiet -of_objects $net]] > 0} {
    incr unannotated
  }
}
puts "driven nets without wires: $unannotated"
if {$unannotated > 0} {
  fail "$unannotated driven nets without wires"
}

# Index the top's registers by name
set registers {}
foreach pin [get_pins -hierarchical -filter "is_register_clock"] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate]} continue
  dict set registers [get_full_name $cell] $pin
}
puts "register clock pins: [dict size $registers]"

# Return the registers whose names match a pattern
proc group_of {label pattern} {
  global registers
  set names [lsort -dictionary [lsearch -all -inline -regexp [dict keys $registers] $pattern]]
  if {[llength $names] == 0} {
    fail "no register in the group $label ($pattern)"
  }
  return $names
}

set bank_re [string map {. \\.} $bank]
set key_re [string map {. \\. [ \\[ ] \\]} $key]
set groups [dict create \
  key [group_of "key stage" "^${key_re}\\\["] \
  result [group_of "bank result" "^${bank_re}\\.(data\\\[|hit\\$)"]]
set entries {}
foreach name [group_of "bank entries" "^${bank_re}\\.gen_entry\\\[\[0-9\]+\\\]\\.stored_"] {
  regexp {gen_entry\[([0-9]+)\]} $name -> index
  dict lappend entries $index $name
}
foreach index [lsort -integer [dict keys $entries]] {
  dict set groups entry$index [dict get $entries $index]
}
set entry_names [concat {*}[dict values $entries]]

set csv [open $prefix.csv w]
set rpt [open $prefix.rpt w]
puts $csv "corner,figure,value"
puts $rpt "Hold into $bank at the $corner corner, in ps\n"
puts $rpt "driven nets without wires: $unannotated\n"

# Measure the mean clock arrival of each group
puts $rpt [format "%-10s %5s %24s %24s" group count "late mean (min to max)" "early mean (min to max)"]
dict for {group names} $groups {
  set row {}
  foreach property {arrival_max_rise arrival_min_rise} which {late early} {
    set values [lmap name $names {get_property [dict get $registers $name] $property}]
    set values [lsearch -all -inline -regexp $values {^-?[0-9.]+$}]
    if {[llength $values] != [llength $names]} {
      fail "[expr {[llength $names] - [llength $values]}] registers of $group have no clock arrival"
    }
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $csv [format "%s,%s_%s_mean_ps,%.1f" $corner $group $which $mean]
    puts $csv [format "%s,%s_%s_min_ps,%.1f" $corner $group $which $low]
    puts $csv [format "%s,%s_%s_max_ps,%.1f" $corner $group $which $high]
    lappend row [format "%.1f (%.1f to %.1f)" $mean $low $high]
  }
  puts $csv "$corner,${group}_count,[llength $names]"
  puts $rpt [format "%-10s %5d %24s %24s" $group [llength $names] {*}$row]
  puts [format "%s: %d registers, late mean %s" $group [llength $names] [lindex $row 0]]
}

# Time the worst hold path from each source into the result registers
# Functional paths end at D and scan links at SI, and each is timed apart.
proc cells_of {names} {
  lmap name $names {get_cells -of_objects [dict get $::registers $name]}
}
set result_cells [cells_of [dict get $groups result]]
set result_d [get_pins -of_objects $result_cells -filter "name == D"]
set result_si [get_pins -of_objects $result_cells -filter "name == SI"]
if {[llength $result_d] != [llength $result_cells]} {
  fail "[llength $result_d] D pins on [llength $result_cells] result registers"
}
puts $rpt "\nWorst hold path into each result register: slack, hold cells and their delay"
foreach {source names to required} [list entries $entry_names $result_d 1 key [dict get $groups key] $result_d 1 \
    entries_scan $entry_names $result_si 0 key_scan [dict get $groups key] $result_si 0] {
  set ends [find_timing_paths -from [cells_of $names] -to $to -path_delay min \
    -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    if {$required} {
      fail "no hold path from the $source into the result registers"
    }
    puts $csv "$corner,${source}_to_result_endpoints,0"
    puts $rpt "PATH $source->result $corner: none"
    puts "PATH $source->result $corner: none"
    continue
  }
  set worst [lindex [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] 0 1]
  set under5 0
  set under10 0
  foreach end $ends {
    set value [get_property $end slack]
    if {$value < 5.0} {
      incr under5
    }
    if {$value < 10.0} {
      incr under10
    }
  }
  set padded 0
  set padding 0.0
  foreach path $ends {
    set cells 0
    set delay 0.0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[regexp {^hold[0-9]+/} [get_full_name $pin]] && [get_property $pin direction] eq "output" && $previous ne ""} {
        incr cells
        set delay [expr {$delay + $arrival - $previous}]
      }
      set previous $arrival
    }
    if {$cells > 0} {
      incr padded
      set padding [expr {$padding + $delay}]
    }
    puts $rpt [format "  %-8s %7.1f %2d %6.1f  %s <- %s" $source [get_property $path slack] $cells $delay \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  set launch_pin [get_pins -of_objects [get_cells -of_objects [get_pins $start]] -filter "is_register_clock"]
  set capture_pin [get_property $worst endpoint_clock_pin]
  set launch [get_property $launch_pin arrival_min_rise]
  set capture [get_property $capture_pin arrival_max_rise]
  with_output_to_variable text {report_checks -from [get_pins $start] -to [get_pins $end] -path_delay min -digits 1}
  set crpr 0.0
  regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> crpr
  set crpr [expr {abs($crpr)}]
  set hold_cells 0
  foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    if {[regexp {^hold[0-9]+/} [get_full_name $pin]] && [get_property $pin direction] eq "output"} {
      incr hold_cells
    }
  }
  set slack [get_property $worst slack]
  foreach {figure value} [list slack_ps [format %.1f $slack] launch_ps [format %.1f $launch] \
      capture_ps [format %.1f $capture] crpr_ps [format %.1f $crpr] hold_cells $hold_cells \
      endpoints [llength $ends] under_5ps $under5 under_10ps $under10 \
      padded_endpoints $padded padding_ps [format %.1f $padding]] {
    puts $csv "$corner,${source}_to_result_$figure,$value"
  }
  set line [format "PATH %s->result %s hold slack %.1f ps at %s -> %s, launch clock %.1f, capture clock %.1f, CRPR %.1f, %d hold cells; %d endpoints, %d under 5 ps, %d under 10 ps, %d padded by hold cells" \
    $source $corner $slack $start $end $launch $capture $crpr $hold_cells [llength $ends] $under5 $under10 $padded]
  puts $rpt $line
  puts $line
  puts $rpt $text
}

# Return the unit or group of a register pin fed by a hold cell
proc group_of_pin {pin start} {
  global bank
  set name [get_full_name $pin]
  if {[string match u_way*/* $name]} {
    return "partition boundary"
  }
  if {[string match $bank.* $name]} {
    if {![regexp {/SI$} $name]} {
      return [expr {[string match *gen_entry* $name] ? "bank functional, entries" : "bank functional, result"}]
    }
    if {![string match $bank.* $start]} {
      return "bank scan from outside"
    }
    set here [expr {[regexp {gen_entry\[([0-9]+)\]} $name -> a] ? $a : "result"}]
    set there [expr {[regexp {gen_entry\[([0-9]+)\]} $start -> b] ? $b : "result"}]
    return [expr {$here eq $there ? "bank scan within an entry" : "bank scan between entries"}]
  }
  if {[string match u_reg_port.* $name]} {
    return "register port"
  }
  return "other [lindex [split $name ./\[] 0]"
}

# Order groups for a cell that feeds several
set group_rank {"partition boundary" "bank functional, result" "bank functional, entries" "bank scan between entries"
  "bank scan within an entry" "bank scan from outside" "register port"}
proc by_rank {a b} {
  global group_rank
  set ra [lsearch -exact $group_rank $a]
  set rb [lsearch -exact $group_rank $b]
  if {$ra < 0} {
    set ra [expr {$a eq "top output ports" ? 99 : 50}]
  }
  if {$rb < 0} {
    set rb [expr {$b eq "top output ports" ? 99 : 50}]
  }
  if {$ra != $rb} {
    return [expr {$ra - $rb}]
  }
  string compare $a $b
}

# Return the pins a net drives past buffers and inverters
proc loads_past_buffers {pin} {
  set found {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      lappend found {*}[loads_past_buffers [get_pins -of_objects $cell -filter "direction == output"]]
    } else {
      lappend found $load
    }
  }
  foreach port [get_ports -quiet -of_objects [get_nets -of_objects $pin]] {
    lappend found $port
  }
  return $found
}

# Return the pin that drives a net ahead of buffers and inverters
proc driver_past_buffers {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 0} {
    set port [get_ports -quiet -of_objects $net]
    return [expr {[llength $port] ? [get_full_name $port] : "none"}]
  }
  set cell [get_cells -of_objects $driver]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return [driver_past_buffers [get_pins -of_objects $cell -filter "direction == input"]]
  }
  get_full_name $driver
}

# Group the top's hold repair cells by the register they feed
# A cell that a partition output drives counts with the boundary too.
set hold_count 0
set hold_area 0.0
set hold_groups {}
set hold_group_area {}
set mixed 0
set listing [open $prefix.cells w]
foreach cell [get_cells -quiet hold*] {
  if {![regexp {^hold[0-9]+$} [get_full_name $cell]]} continue
  incr hold_count
  set area [get_property $cell area]
  set hold_area [expr {$hold_area + $area}]
  set start [driver_past_buffers [get_pins -of_objects $cell -filter "direction == input"]]
  set found {}
  foreach load [loads_past_buffers [get_pins -of_objects $cell -filter "direction == output"]] {
    set loadname [get_full_name $load]
    if {[llength [get_ports -quiet $loadname]] && ![string match */* $loadname]} {
      dict set found "top output ports" 1
      continue
    }
    if {![get_property $load is_register_clock] && ![dict exists $registers [get_full_name [get_cells -of_objects $load]]]
        && ![string match u_way*/* $loadname]} {
      foreach end [get_fanout -from $load -endpoints_only] {
        dict set found [group_of_pin $end $start] 1
      }
      continue
    }
    dict set found [group_of_pin $load $start] 1
  }
  if {[string match u_way*/* $start]} {
    set group "partition boundary"
  } elseif {[dict size $found] == 0} {
    set group unconnected
  } else {
    set group [lindex [lsort -command by_rank [dict keys $found]] 0]
    if {[dict size $found] > 1} {
      incr mixed
    }
  }
  puts $listing "[get_full_name $cell] [get_property $cell ref_name] {$group} {$start} {[lsort [dict keys $found]]}"
  dict incr hold_groups $group
  if {![dict exists $hold_group_area $group]} {
    dict set hold_group_area $group 0.0
  }
  dict set hold_group_area $group [expr {[dict get $hold_group_area $group] + $area}]
}
if {$hold_count == 0} {
  fail "no hold repair cell in the top"
}
puts $rpt "Hold repair cells of the top by the group of the register they feed"
puts $rpt [format "%-30s %6s %9s" group cells "area um2"]
foreach {group count} [lsort -integer -decreasing -stride 2 -index 1 $hold_groups] {
  puts $rpt [format "%-30s %6d %9.2f" $group $count [dict get $hold_group_area $group]]
  puts $csv [format "%s,hold_cells_%s,%d" $corner [string map {" " _} $group] $count]
  puts $csv [format "%s,hold_area_%s_um2,%.2f" $corner [string map {" " _} $group] [dict get $hold_group_area $group]]
}
puts $rpt [format "%-30s %6d %9.2f" all $hold_count $hold_area]
puts $rpt "cells reaching more than one group: $mixed"
puts $csv "$corner,hold_cells,$hold_count"
puts $csv [format "%s,hold_area_um2,%.2f" $corner $hold_area]
puts "hold repair cells: $hold_count, [format %.2f $hold_area] um2, $mixed reach more than one group"
close $listing
close $csv
close $rpt
puts "hold-bank $corner: wrote [file tail $prefix.rpt] and [file tail $prefix.csv]"
