# Flat timing across both levels

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out_dir $::env(FLAT_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir
set corner_tag [dict get {slow SS fast FF} $corner]
set failures {}
puts "flat timing in the $mode mode at the $corner corner"

# Read the libraries of the corner
# The kit holds a second, later FF file for the simple RVT cells, which the
# flow does not use, so the files are named as the flow names them.
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
                     OA_${vt}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner_tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach memory {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# Link both levels' final netlists
read_verilog $::env(WAY_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design emt_slice
set ways [lsort [lmap cell [get_cells -filter "ref_name == emt_way" *] {get_full_name $cell}]]
if {[llength $ways] != 4} {
  puts "FAIL: expected four emt_way instances, found [llength $ways]"
  exit 1
}

# Read the top's wires and each partition copy's
puts "reading [file tail $::env(TOP_SPEF)]"
read_spef $::env(TOP_SPEF)
foreach way $ways {
  puts "reading [file tail $::env(WAY_SPEF)] into $way"
  read_spef -path $way $::env(WAY_SPEF)
}

# Read the constraints as built
# The wires are read first, because the port budgets count from the register
# whose clock arrives nearest the mean, and that register is chosen when the
# constraints are read. Chosen without wires, it was clocked 123 ps before
# the mean in one layout.
# The partition's memories have a typical view only, as the top's register
# files do, so their cell delays take the same 10% each way.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_propagated_clock [all_clocks]

# Fail on driven nets without extracted wires
# Outputs that drive nothing (unused sums and memory bits) have no net and
# are passed by.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name] || [string match {*[ ]*} $name]} continue
  set pin [get_pins -quiet $name]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} continue
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  if {$loads + [llength [get_ports -quiet -of_objects $net]] == 0} continue
  if {[incr unannotated] <= 10} {
    puts "no parasitics on the net of $name"
  }
}
puts "unannotated driven nets: $unannotated"
if {$unannotated > 0} {
  lappend failures "$unannotated driven nets without parasitics"
}

# Write setup, hold and skew reports
set prefix $out_dir/$corner
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $prefix.setup.rpt
report_checks -path_delay max -group_path_count 3 -digits 1 >> $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $prefix.hold.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $prefix.hold.rpt
report_clock_skew -digits 1 > $prefix.skew.rpt
report_clock_skew -hold -digits 1 >> $prefix.skew.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]

# Return the rising clock's late or early arrival at a pin
proc clock_arrival {pin which} {
  with_output_to_variable text [list report_arrival -digits 2 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {$which eq "late" ? $late : $early}
}

# Return the clock whose rising edge reaches a pin
proc arrival_clock {pin} {
  with_output_to_variable text [list report_arrival -digits 2 $pin]
  if {![regexp {\((\S+) \^\) r [-0-9.]+:[-0-9.]+} $text -> clock]} {
    return ""
  }
  return $clock
}

# Measure the insertion delay to every flop and memory clock pin
set latency_file [open $prefix.latency.csv w]
puts $latency_file "pin,early_ps,late_ps,clock"
set longest 0.0
set longest_pin ""
# The register files' write clocks have timing checks but no output arc, so
# the timer does not count them as register clocks
set clock_pins [concat [get_pins -hierarchical -filter "is_register_clock"] \
  [get_pins -quiet -hierarchical */wclk]]
puts "clock pins: [llength $clock_pins]"
foreach pin $clock_pins {
  set late [clock_arrival $pin late]
  if {$late eq ""} continue
  puts $latency_file "[get_full_name $pin],[clock_arrival $pin early],$late,[arrival_clock $pin]"
  if {$late > $longest} {
    set longest $late
    set longest_pin [get_full_name $pin]
  }
}
close $latency_file

# Measure the arms at the partitions' clock pins
set arm_arrivals [lmap way $ways {clock_arrival [get_pins $way/core_clk] late}]
set pin_file [open $prefix.partition_pins.csv w]
puts $pin_file "partition,early_ps,late_ps,rise_transition_ps"
foreach way $ways {
  set pin [get_pins $way/core_clk]
  set transition [format %.1f [get_property $pin slew_max_rise]]
  puts $pin_file "$way,[clock_arrival $pin early],[clock_arrival $pin late],$transition"
}
close $pin_file
set arm_spread [expr {[tcl::mathfunc::max {*}$arm_arrivals] - [tcl::mathfunc::min {*}$arm_arrivals]}]
puts "partition clock pins: [join [lmap value $arm_arrivals {format %.1f $value}] { }] ps"

# Measure skew on the paths across the partition boundary
# Each check's skew is the capture clock's arrival less the launch clock's,
# for the worst setup and hold path to each endpoint, in both directions.
set top_registers {}
set way_registers {}
foreach pin $clock_pins {
  set cell [get_cells -of_objects $pin]
  if {[string match u_way* [get_full_name $pin]]} {
    lappend way_registers $cell
  } else {
    lappend top_registers $cell
  }
}
set skew_file [open $prefix.cross_skew.rpt w]
set widest 0.0
set widest_path ""
set paths 0
foreach {from to} [list $top_registers $way_registers $way_registers $top_registers] {
  foreach delay {max min} {
    foreach path_end [find_timing_paths -from $from -to $to -path_delay $delay \
        -group_path_count 4000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set launch [get_property [get_property $path_end startpoint] full_name]
      set capture_pin [get_property $path_end endpoint_clock_pin]
      if {$capture_pin eq "" || $capture_pin eq "NULL"} continue
      set launch_pin [lindex [get_pins -quiet $launch] 0]
      if {[get_property $launch_pin direction] ne "input"} {
        set launch_pin [get_pins -of_objects [get_cells -of_objects $launch_pin] -filter "is_register_clock"]
      }
      set which [expr {$delay eq "max" ? "late" : "early"}]
      set skew [expr {[clock_arrival $capture_pin $which] - [clock_arrival $launch_pin $which]}]
      puts $skew_file [format "%s %8.1f %s -> %s" $delay $skew [get_full_name $launch_pin] [get_full_name $capture_pin]]
      incr paths
      if {abs($skew) > abs($widest)} {
        set widest $skew
        set widest_path "[get_full_name $launch_pin] -> [get_full_name $capture_pin]"
      }
    }
  }
}
close $skew_file

if {$mode eq "func"} {
  source [file join [file dirname [info script]] cross_boundary.tcl]
}

# Report the worst setup and hold path into each named pin
# FLAT_PATHS names a file of pins, one a line, such as the inputs that an
# ECO changed. A pin that is missing fails the run.
if {[info exists ::env(FLAT_PATHS)] && $::env(FLAT_PATHS) ne ""} {
  set listing [open $::env(FLAT_PATHS)]
  set path_pins [lsearch -all -inline -not -exact [split [read $listing] "\n"] {}]
  close $listing
  set paths_file [open $prefix.paths w]
  foreach name $path_pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      lappend failures "no pin $name"
      continue
    }
    foreach delay {max min} {
      set path [find_timing_paths -to $pin -path_delay $delay]
      if {[llength $path] == 0} {
        lappend failures "no $delay path to $name"
        continue
      }
      set start [get_full_name [get_property $path startpoint]]
      puts $paths_file [format "%s %8.1f %s <- %s" $delay [get_property $path slack] $name $start]
    }
  }
  close $paths_file
  puts "flat $mode $corner: paths into [llength $path_pins] pins in [file tail $prefix.paths]"
}

# Report the paths from scan_en in the shift mode
# The shift mode leaves scan_en free, so a run without a path from it has
# lost its timing.
set enable_slacks {}
if {$mode eq "shift"} {
  report_checks -from [get_ports scan_en] -path_delay max -group_path_count 3 -digits 1 > $prefix.scan_en.rpt
  report_checks -from [get_ports scan_en] -path_delay min -group_path_count 3 -digits 1 >> $prefix.scan_en.rpt
  foreach {check delay} {setup max hold min} {
    set enable_paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay]
    if {[llength $enable_paths] == 0} {
      lappend failures "no $check path from scan_en"
      continue
    }
    set worst [lindex [lsort -real -index 0 [lmap path $enable_paths {list [get_property $path slack] $path}]] 0]
    lassign $worst slack enable_path
    dict set enable_slacks $check $slack
    puts [format "flat $mode %s: scan_en %s slack %.1f ps to %s" $corner $check $slack \
      [get_full_name [get_property $enable_path endpoint]]]
  }
}

# Write the summary
set summary [open $prefix.summary w]
puts $summary [format "setup_slack_ps %.1f" $setup]
puts $summary [format "hold_slack_ps %.1f" $hold]
dict for {check slack} $enable_slacks {
  puts $summary [format "scan_en_%s_slack_ps %.1f" $check $slack]
}
puts $summary [format "insertion_delay_ps %.1f %s" $longest $longest_pin]
puts $summary [format "cross_skew_ps %.1f %s" [expr {abs($widest)}] $widest_path]
puts $summary "cross_paths $paths"
puts $summary [format "partition_pin_spread_ps %.1f %s" $arm_spread [join [lmap value $arm_arrivals {format %.1f $value}] ,]]
puts $summary "unannotated_nets $unannotated"
close $summary
puts [format "flat $mode %s: setup %.1f ps, hold %.1f ps, insertion %.1f ps (%s), cross-boundary skew %.1f ps over %d paths" \
  $corner $setup $hold $longest $longest_pin [expr {abs($widest)}] $paths]

if {$paths == 0} {
  lappend failures "no path crosses the partition boundary"
}
if {[llength $failures] > 0} {
  puts "FAIL: [join $failures {; }]"
  exit 1
}
