# Top power and static drop

set platform $::env(PLATFORM_DIR)
set out_dir $::env(REPORT_DIR)
set volts $::env(SUPPLY_VOLTS)
file mkdir $out_dir
set summary [open $out_dir/summary.txt w]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Read the typical libraries and the macros' power views
foreach vt {RVT LVT SLVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_*]] {
    read_liberty $file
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

# Check that each feed point lies on an M9 strap of its rail
# The solver moves a source that misses its net to the nearest node of the
# net without a word, so a point on the other rail's strap must stop here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misplaced 0
foreach net {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set feeds [open $::env(SOURCES_DIR)/$net.vsrc]
  foreach line [split [string trim [read $feeds]] "\n"] {
    lassign [split $line ,] x y
    set x_dbu [expr {round([string trim $x] * $dbu)}]
    set y_dbu [expr {round([string trim $y] * $dbu)}]
    set found 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x_dbu >= $x0 && $x_dbu <= $x1 && $y_dbu >= $y0 && $y_dbu <= $y1} {
        set found 1
        break
      }
    }
    if {!$found} {
      puts "feed point ([string trim $x], [string trim $y]) is on no $net M9 strap"
      incr misplaced
    }
  }
  close $feeds
  puts $summary "straps_m9_$net [llength $straps]"
}
if {$misplaced} {
  fail "$misplaced feed points are on no M9 strap of their rail"
}

# Give the supply layers their resistance
# The layer values are set after the libraries are read, so that they take
# the libraries' units, as in the layout flow.
source $platform/setRC.tcl
source $::env(LAYER_RC)
set tech [ord::get_db_tech]
foreach name {M1 M2 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  set resistance [[$tech findLayer $name] getResistance]
  if {$resistance <= 0} {
    fail "layer $name has no resistance"
  }
  puts $summary "resistance $name $resistance"
}

# Annotate the workload's activity
read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_VCD)
with_output_to_variable annotation {report_activity_annotation}
puts $annotation
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(vcd|unannotated|clock|constant|input|user|propagated)\s+(\d+)\s*$} $line -> source count]} {
    puts $summary "pins_$source $count"
  }
}

# Report power by group and by instance
report_power
report_power > $out_dir/power.rpt
report_power -instances [get_cells *] -highest_power_instances 40 > $out_dir/instances.rpt
set total 0.0
foreach cell [get_cells *] {
  set watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  set total [expr {$total + $watts}]
  set master [get_property $cell ref_name]
  if {$master eq "emt_way" || [string match fake* $master]} {
    puts $summary "macro [get_full_name $cell] $master $watts"
  }
}
puts $summary "power_w $total"

# Solve the static drop of each rail from its feed points
foreach {net rail_volts} [list VDD $volts VSS 0] {
  set_pdnsim_net_voltage -net $net -voltage $rail_volts
  analyze_power_grid -net $net -vsrc $::env(SOURCES_DIR)/$net.vsrc \
    -error_file $out_dir/$net.grid_errors.txt -voltage_file $out_dir/$net.voltage.csv
  if {![file exists $out_dir/$net.voltage.csv]} {
    fail "no voltages written for $net"
  }
}
close $summary
puts "top power: analysis done"
