# Cell slack and roles for the power bound

set corner $::env(BOUND_CORNER)
set platform $::env(PLATFORM_DIR)
set corner_tag [dict get {slow SS fast FF} $corner]
set check [dict get {slow setup fast hold} $corner]
puts "power bound: $check slack of [file tail $::env(LAYOUT_DB)] at the $corner corner"

proc fail {message} {
  puts "FAIL: power bound: $message"
  exit 1
}

# Check the inputs
foreach file [list $::env(LAYOUT_DB) $::env(LEVEL_SPEF) $::env(LEVEL_SDC) {*}$::env(MACRO_LIBS)] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# Read the corner's cells of all three thresholds and the macros' views
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
                     OA_${vt}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner_tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach file $::env(MACRO_LIBS) {
  read_liberty $file
}

# Read the routed level, its constraints as built and its wires
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LEVEL_SPEF)
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no parasitic annotation summary"
}
puts "power bound: $unannotated drivers without wires"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Find the port registers
# A register counts as one when its D pin is fed from a data input through
# buffers, inverters and at most one other cell (the hold and reset mux in
# front of it), or when its output reaches an output port through buffers
# and inverters alone. Resets and scan ports reach every register and are
# left out.
set port_registers {}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match *rst_n [get_name $port]] && ![string match scan_* [get_name $port]]} {
    lappend data_inputs $port
  }
}
set frontier [lmap net [get_nets -of_objects $data_inputs] {list $net 0}]
while {[llength $frontier]} {
  lassign [lindex $frontier end] net depth
  set frontier [lrange $frontier 0 end-1]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential]} {
      if {[get_property $pin lib_pin_name] eq "D"} {
        dict set port_registers [get_full_name $cell] 1
      }
      continue
    }
    set next [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter] ? $depth : $depth + 1}]
    if {$next <= 1} {
      foreach output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]] {
        lappend frontier [list $output $next]
      }
    }
  }
}
set nets [get_nets -of_objects [all_outputs]]
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    } elseif {[get_property $cell is_sequential]} {
      dict set port_registers [get_full_name $cell] 1
    }
  }
}
puts "power bound: [dict size $port_registers] port registers"

# Write each cell's worst slack over its pins, its input slew and its load
set slack_property [dict get {setup slack_max hold slack_min} $check]
set table [open $::env(BOUND_TSV).new w]
puts $table [join [list instance cell vt area_um2 ${check}_ps slew_ps load_ff role] \t]
set roles {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set vt none
  regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt
  set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]

  # Find the worst slack, where untimed pins give INF and leave it at inf
  set slack 1e30
  foreach pin [concat $inputs $outputs] {
    set value [get_property $pin $slack_property]
    if {[string is double -strict $value] && $value < $slack} {
      set slack $value
    }
  }
  set slack [if {$slack < 1e29} {format %.2f $slack} else {string cat inf}]

  # Take a register's slew at its clock pin, which its output delay rests on
  set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  set slew 0.0
  foreach pin [expr {[llength $clock_pins] ? $clock_pins : $inputs}] {
    set value [get_property $pin slew_max]
    if {[string is double -strict $value] && $value > $slew && $value < 1e29} {
      set slew $value
    }
  }

  # Sum the load of the outputs, and see whether a clock leaves the cell
  set load 0.0
  set clocked 0
  foreach pin $outputs {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL"} {
      set load [expr {$load + [get_property $net capacitance]}]
    }
    if {[llength [get_property $pin clocks]]} {
      set clocked 1
    }
  }

  # Give the cell one role, the first that applies
  set buffer [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
  if {[get_property $cell is_macro] || $vt eq "none"} {
    set role macro
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    set role fill
  } elseif {[string match spare_* $name]} {
    set role spare
  } elseif {[string match TIE* $master]} {
    set role tie
  } elseif {[get_property $cell is_clock_gate]} {
    set role gate
  } elseif {$clocked} {
    set role tree
  } elseif {$buffer && [regexp {^(rebuffer|load_slew|max_length|wire|hold|input|output|split)\d} $name]} {
    set role repair
  } elseif {[dict exists $port_registers $name]} {
    set role port_register
  } elseif {[get_property $cell is_sequential]} {
    set role register
  } else {
    set role logic
  }
  dict incr roles $role
  set area [format %.5f [get_property $cell area]]
  puts $table [join [list $name $master $vt $area $slack [format %.2f $slew] [format %.3f $load] $role] \t]
}
close $table
file rename -force $::env(BOUND_TSV).new $::env(BOUND_TSV)
puts "power bound: roles $roles"
puts "power bound: wrote [file tail $::env(BOUND_TSV)]"
