# Partition clock latency table

set platform $::env(FLOW_HOME)/platforms/asap7
set table $::env(LATENCY_TABLE)
puts "clock_latency: $::env(LAYOUT_DB) with $::env(SPEF_DIR)"

# Read both corners' cells and the memory view
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach group [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
                           OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
                           SEQ_${vt}_${code}_nldm_220123.lib] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}
read_db $::env(LAYOUT_DB)

# Time the built tree on the extracted wires of each corner
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_DIR)/emt_way_$corner.spef
}
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# Return the early and late rising arrival at a pin in one corner
proc rise_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_latency: no rising clock reaches [get_full_name $pin]"
    }
    list $early $late
}

# List the flops' and the memories' clock pins
# Clock gates are left out, since the tree ends at the registers they feed.
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell]} {
        continue
    }

    # Spare flops have their clock pins tied off until a fix uses them
    if {[string match spare_* [get_full_name [get_property $pin instance]]]} {
        continue
    }
    lappend sinks [list $pin flop]
}
foreach memory [get_cells -filter "ref_name == fakeram_256x128" *] {
    lappend sinks [list [get_pins -of_objects $memory -filter "name == clk"] memory]
}
if {[llength $sinks] == 0} {
    error "clock_latency: the layout has no clock sinks"
}

# Drive the clock pin with the transition that the top's arm gives it at
# each corner, one corner at a time.
set rows [lmap sink $sinks {list [get_full_name [lindex $sink 0]] [lindex $sink 1]}]
foreach corner {slow fast} transition $::env(CLOCK_PIN_TRANSITION) {
    set_input_transition $transition [get_ports core_clk]
    set rows [lmap row $rows sink $sinks {
        concat $row [rise_arrival [lindex $sink 0] $corner]
    }]
}

# Write one row a sink, in picoseconds from the partition's clock pin
# The table is written under a name of this session's own and renamed into
# place once whole, because the top's clock tree stage can read it
# meanwhile.
set partial $table.[pid].tmp
set out [open $partial w]
puts $out "pin,kind,slow_min_ps,slow_max_ps,fast_min_ps,fast_max_ps"
foreach row $rows {
    puts $out [join $row ,]
}
close $out
file rename -force $partial $table
puts "clock_latency: wrote [llength $sinks] sinks to $table"
