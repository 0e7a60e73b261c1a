# Way partition pins

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Expand bus names into bit names, lowest bit first
proc port_bits {pattern} {
    set ports [get_ports -quiet "$pattern\\\[*\\\]"]
    if {[llength $ports] == 0} {
        set ports [get_ports $pattern]
    }
    set names [lmap port $ports { get_full_name $port }]
    lsort -command {apply {{a b} {
        regexp {\[(\d+)\]$} $a -> i
        regexp {\[(\d+)\]$} $b -> j
        if {![info exists i]} { set i 0 }
        if {![info exists j]} { set j 0 }
        expr {$i - $j}
    }}} $names
}

# Group the pins by function
# The clock sits in the corner. The lookup and update inputs run up the left
# edge, the controls, results and update payload run along the bottom edge.
set left_groups {lkp_valid lkp_key upd_key upd_op upd_way upd_bucket upd_mask upd_valid upd_inject}
set bottom_groups {core_clk core_rst_n scan_en scan_in scan_out way_id
                   res_hit res_fence_hit res_refused res_slot res_mask res_bucket res_data
                   evt_fence evt_corrected upd_result}

# Place left-edge pins on M4, five tracks apart
set step [expr {0.240 * $dbu}]
set y [expr {[$die yMin] + round(1.512 * $dbu)}]
foreach group $left_groups {
    foreach name [port_bits $group] {
        place_pin -pin_name $name -layer M4 -pin_size {0.240 0.024} \
            -location [list 0.0 [expr {double($y) / $dbu}]] -force_to_die_boundary
        set y [expr {$y + $step}]
    }
}

# Place bottom-edge pins on M5, eight tracks apart
set step [expr {0.384 * $dbu}]
set x [expr {[$die xMin] + round(1.512 * $dbu)}]
foreach group $bottom_groups {
    foreach name [port_bits $group] {
        place_pin -pin_name $name -layer M5 -pin_size {0.024 0.240} \
            -location [list [expr {double($x) / $dbu}] 0.0] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}
