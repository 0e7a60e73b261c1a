# Power of one partition copy from its own activity

set platform $::env(PLATFORM_DIR)
set copy $::env(COPY)
puts "power copies: $copy from [file tail $::env(ACTIVITY_VCD)]"

proc fail {message} {
  puts "FAIL: power copies: $message"
  exit 1
}

foreach file [list $::env(WAY_NETLIST) $::env(WAY_SPEF) $::env(WAY_SDC) $::env(ACTIVITY_VCD)] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# Read the typical cells of all three thresholds and the table memory
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                     OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                     SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Read the routed partition, its constraints as built and its wires
read_verilog $::env(WAY_NETLIST)
link_design emt_way
set ::clock_tree_built 1
read_sdc $::env(WAY_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(WAY_SPEF)

# Annotate the copy's own activity
# A copy whose cells are not in the dump would take the tool's default
# activity without a word, and a dump of the top alone still holds the
# copy's ports, so at least 95% of the pins must come from the dump.
read_vcd -scope $::env(ACTIVITY_SCOPE)/$copy $::env(ACTIVITY_VCD)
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
  fail "$annotated of $total pins of $copy are annotated from [file tail $::env(ACTIVITY_VCD)]"
}

# Sum the power of the cells and of the table memories
report_power > $::env(REPORT_DIR)/$copy.power.rpt
set sums {0.0 0.0 0.0 0.0}
set memory_w 0.0
set memories 0
foreach cell [get_cells *] {
  set power [sta::instance_power $cell [sta::cmd_scene]]
  set sums [lmap sum $sums watts $power {expr {$sum + $watts}}]
  if {[get_property $cell ref_name] eq "fakeram_256x128"} {
    set memory_w [expr {$memory_w + [lindex $power 3]}]
    incr memories
  }
}
set table [open $::env(REPORT_DIR)/$copy.tsv w]
puts $table [join {copy internal_w switching_w leakage_w total_w memory_w memories vcd_pins unannotated_pins} \t]
puts $table [join [list $copy {*}$sums $memory_w $memories [dict get $pins vcd] [dict get $pins unannotated]] \t]
close $table
puts "power copies: $copy [format %.3f [expr {1e3 * [lindex $sums 3]}]] mW from the cells' Liberty power,\
  [dict get $pins vcd] pins from the dump"
