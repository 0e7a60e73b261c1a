# Power of the top's own cells from the workload's activity

set platform $::env(PLATFORM_DIR)
puts "power top: [file tail $::env(LAYOUT_DB)] from [file tail $::env(ACTIVITY_VCD)]"

proc fail {message} {
  puts "FAIL: power top: $message"
  exit 1
}

foreach file [list $::env(LAYOUT_DB) $::env(TOP_SPEF) $::env(TOP_SDC) $::env(ACTIVITY_VCD) {*}$::env(MACRO_LIBS)] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# Read the typical cells of all three thresholds and the macros' views
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                     OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                     SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach file $::env(MACRO_LIBS) {
  read_liberty $file
}

# Read the routed top, its constraints as built and its wires
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

# Annotate the top's activity
# The dump holds the top's nets and its cells' pins, and at least 95% of
# the pins must come from it, as for each partition copy.
read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_VCD)
with_output_to_variable annotation {report_activity_annotation}
puts $annotation
set pins {vcd 0 unannotated 0}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(vcd|unannotated)\s+(\d+)\s*$} $line -> source count]} {
    dict set pins $source $count
  }
}
set annotated [dict get $pins vcd]
set total [expr {$annotated + [dict get $pins unannotated]}]
if {$annotated == 0 || $annotated < 0.95 * $total} {
  fail "$annotated of $total pins of the top are annotated from [file tail $::env(ACTIVITY_VCD)]"
}

# Sum the power of the top's own cells, the register files among them
set sums {0.0 0.0 0.0 0.0}
set memory_w 0.0
set partitions 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master eq "emt_way"} {
    incr partitions
    continue
  }
  set power [sta::instance_power $cell [sta::cmd_scene]]
  set sums [lmap sum $sums watts $power {expr {$sum + $watts}}]
  if {[string match fakeregfile_* $master]} {
    set memory_w [expr {$memory_w + [lindex $power 3]}]
  }
}
if {$partitions != 4} {
  fail "$partitions partitions found in the top, 4 expected"
}
set table [open $::env(POWER_TSV) w]
puts $table [join {internal_w switching_w leakage_w total_w memory_w vcd_pins unannotated_pins} \t]
puts $table [join [list {*}$sums $memory_w [dict get $pins vcd] [dict get $pins unannotated]] \t]
close $table
puts "power top: [format %.3f [expr {1e3 * [lindex $sums 3]}]] mW from the top's own cells' Liberty power,\
  [dict get $pins vcd] pins from the dump"
