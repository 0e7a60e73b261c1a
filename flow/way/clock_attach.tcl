# Memory clock pins on the tree

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set advance $::env(MEMORY_CLOCK_ADVANCE)
set advance_tolerance 5.0

# Put the tree's root beside the clock pin, or a buffer in front of it
# The tree builder puts the root where its branches balance, which left up
# to 80 um of wire on the partition's clock pin. That wire is the pin's load
# in the partition's views and slows the edge that the top's arm delivers,
# against which the latency table is built. The root is therefore moved
# beside the pin, or, with WAY_CLOCK_PIN_BUFFER set, stays where its
# branches balance and is driven by a buffer beside the pin. Moved, the
# 1.3 GHz grade's root drove its eight branches over 40 to 140 um of wire,
# and the far branches' flops arrived up to 30 ps after the near ones at
# the slow corner (run emt_way-1300-route-7).
set clock_pin [$block findBTerm core_clk]
set root_iterms [lmap iterm [[$clock_pin getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
}]
if {[llength $root_iterms] != 1} {
    utl::error FLW 935 "The clock pin drives [llength $root_iterms] cells, one root buffer expected."
}
set root [[lindex $root_iterms 0] getInst]
set core [$block getCoreArea]
set pin_box [[lindex [$clock_pin getBPins] 0] getBBox]
set root_master [$root getMaster]
set pin_x [expr {max([$core xMin], min([$core xMax] - [$root_master getWidth], [$pin_box xMin]))}]
set pin_y [expr {max([$core yMin], min([$core yMax] - [$root_master getHeight], [$pin_box yMin]))}]
if {$::env(WAY_CLOCK_PIN_BUFFER)} {
    set pin_buffer [insert_buffer -buffer_cell [$root_master getName] -load_pins [get_pins [$root getName]/A] \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name clkbuf_pin_core_clk -net_name clknet_pin_core_clk]
    set_dont_touch $pin_buffer
    utl::info FLW 936 [format "Root buffer %s driven from %s beside the clock pin, at (%.2f, %.2f)." \
        [$root getName] [get_full_name $pin_buffer] [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
} else {
    $root setLocation $pin_x $pin_y
    utl::info FLW 936 [format "Root buffer %s moved beside the clock pin, to (%.2f, %.2f)." [$root getName] \
        [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
}
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the rising clock's arrival at a pin in one corner
# The middle of the early and late arrival is taken, as for the port budgets.
proc rise_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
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

# Walk the ungated part of the tree from the clock port
# Only nets behind buffers qualify, since a memory behind a clock gate would
# stop with its bank.
proc ungated_tree_nets {} {
    set found {}
    set pending [list [[$::block findBTerm core_clk] getNet]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            lappend found [list [$output getNet] [rise_arrival [sta_pin $output] slow] $output]
            lappend pending [$output getNet]
        }
    }
    return $found
}

# Return the flop clock pins on a net and the buffered nets below it
proc flops_below {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* $master]} {
                lappend pins [sta_pin $iterm]
            }
        }
    }
    return $pins
}

# Balance the gated groups against the ungated flops
# The tree builder left the groups behind the larger gates up to 40 ps
# ahead of the ungated flops at the slow corner (run emt_way-route-3b),
# while its own estimate put them together. Each gate whose flops arrive
# more than the tolerance early gets one or two buffers in front of its
# clock pin, beside the gate, in the sizes that bring its flops nearest the
# ungated flops' mean. Hung from other tree nets instead, the gates
# overshot by 20 ps (run emt_way-route-3c).
set block [ord::get_db_block]
set ::block $block
set ungated {}
foreach entry [ungated_tree_nets] {
    foreach iterm [[lindex $entry 0] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
                && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
            lappend ungated [sta_pin $iterm]
        }
    }
}
set gate_aim [mean_rise_arrival $ungated slow]
set gate_tolerance 6.0
set gate_sizes {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12_ASAP7_75t_R}
utl::info FLW 937 [format "%d ungated flops at %.1f ps at the slow corner." [llength $ungated] $gate_aim]
set index 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[regexp $::env(WAY_UNBALANCED_GATES) [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set gated [flops_below [[$inst findITerm GCLK] getNet]]
    if {[llength $gated] == 0} continue
    set before [mean_rise_arrival $gated slow]
    if {$before >= $gate_aim - $gate_tolerance} continue
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]

    # One buffer in each size, then a second in front of the best where
    # the first is not enough
    set first [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [sta_pin $clock_pin] \
        -location $location -buffer_name gate_clock_buffer_${index}_0 -net_name gate_clock_${index}_0]
    set first_inst [$block findInst [get_full_name $first]]
    set best {}
    foreach size $gate_sizes {
        $first_inst swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set miss [expr {$gate_aim - [mean_rise_arrival $gated slow]}]
        if {$best eq "" || abs($miss) < abs([lindex $best 0])} {
            set best [list $miss $size]
        }
    }
    lassign $best miss size
    $first_inst swapMaster [[ord::get_db] findMaster $size]
    set chain $size
    if {$miss > $gate_tolerance} {
        set second [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [get_full_name $first]/A] \
            -location $location -buffer_name gate_clock_buffer_${index}_1 -net_name gate_clock_${index}_1]
        set second_inst [$block findInst [get_full_name $second]]
        set best {}
        foreach size_one $gate_sizes {
            $first_inst swapMaster [[ord::get_db] findMaster $size_one]
            foreach size_two $gate_sizes {
                $second_inst swapMaster [[ord::get_db] findMaster $size_two]
                estimate_parasitics -placement
                set miss [expr {$gate_aim - [mean_rise_arrival $gated slow]}]
                if {$best eq "" || abs($miss) < abs([lindex $best 0])} {
                    set best [list $miss $size_one $size_two]
                }
            }
        }
        lassign $best miss size_one size_two
        $first_inst swapMaster [[ord::get_db] findMaster $size_one]
        $second_inst swapMaster [[ord::get_db] findMaster $size_two]
        set chain "$size_two, $size_one"
    }
    estimate_parasitics -placement
    set after [mean_rise_arrival $gated slow]

    # Take the buffers out again where they overshoot by more than the gate
    # was early
    if {abs($after - $gate_aim) >= abs($before - $gate_aim)} {
        set chain_insts [list $first_inst]
        if {[info exists second]} {
            set chain_insts [list $second_inst $first_inst]
            unset second
        }
        foreach buffer_inst $chain_insts {
            set input_net [[$buffer_inst findITerm A] getNet]
            set output_net [[$buffer_inst findITerm Y] getNet]
            foreach iterm [$output_net getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $input_net
                }
            }
            odb::dbInst_destroy $buffer_inst
            odb::dbNet_destroy $output_net
        }
        estimate_parasitics -placement
        utl::info FLW 940 [format "%s left as built: %d flops at %.1f ps, %.1f ps with a buffer." \
            [$inst getName] [llength $gated] $before $after]
        incr index
        continue
    }
    set_dont_touch $first
    if {[info exists second]} {
        set_dont_touch $second
        unset second
    }
    incr index
    utl::info FLW 939 [format "%s through %s: %d flops from %.1f to %.1f ps at the slow corner." \
        [$inst getName] $chain [llength $gated] $before $after]
}

# Remove tree buffers left without loads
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
detailed_placement
estimate_parasitics -placement
set tree_nets [ungated_tree_nets]

# Hang each memory on the tree net that gives it the advance
# A buffer isolates the memory from the tree net. It is tried on the nearest
# nets that arrive early enough, in several sizes and at several places on
# the way from the net's driver to the clock pin. The advance is set at the slow
# corner, where the skew limit binds, and among the tries that meet it the
# one with the most advance at the fast corner is kept. The memory's wire scales
# less with the corner than the flops' buffers, so its fast-corner advance comes
# out smaller.
set sizes {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set fractions {0.0 0.2 0.4 0.6 0.8}
set index 0
foreach name $::detached_memories {
    set memory [$block findInst $name]
    set clock_pin [$memory findITerm clk]
    set memory_clock [get_pins -of_objects [get_cells $name] -filter "name == clk"]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
    set launch [lmap pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {![get_property $pin is_register_clock]} continue
        set pin
    }]
    set slow_aim [expr {[mean_rise_arrival $launch slow] - $advance}]
    set fast_aim [expr {[mean_rise_arrival $launch fast] - $advance}]

    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set side [expr {[$memory getOrient] eq "MY" ? 1 : -1}]
    set start_x [expr {$pin_x + $side * round(1.5 * $dbu)}]

    set candidates {}
    foreach entry $tree_nets {
        lassign $entry net driver_arrival driver
        if {$driver_arrival < $slow_aim - 160.0 || $driver_arrival > $slow_aim - 5.0} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net $x $y]
    }
    if {[llength $candidates] == 0} {
        utl::error FLW 931 "No ungated tree net arrives early enough for $name."
    }
    set candidates [lrange [lsort -real -index 0 $candidates] 0 9]

    $clock_pin connect [lindex $candidates 0 1]
    set buffer [insert_buffer -buffer_cell [lindex $sizes 0] -load_pins $memory_clock \
        -location [list [expr {double($start_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name memory_clock_buffer_$index -net_name memory_clock_$index]
    incr index
    set buffer_inst [$block findInst [get_full_name $buffer]]
    set buffer_input [$buffer_inst findITerm A]

    set best {}
    foreach entry $candidates {
        lassign $entry distance net driver_x driver_y
        $buffer_input disconnect
        $buffer_input connect $net
        foreach size $sizes {
            $buffer_inst swapMaster [[ord::get_db] findMaster $size]
            foreach fraction $fractions {
                set x [expr {round($start_x + $fraction * ($driver_x - $start_x))}]
                set y [expr {round($pin_y + $fraction * ($driver_y - $pin_y))}]
                $buffer_inst setLocation $x $y
                estimate_parasitics -placement
                set slow [rise_arrival $memory_clock slow]
                set fast [rise_arrival $memory_clock fast]
                set miss [expr {max(abs($slow - $slow_aim) - $advance_tolerance, 0.0)}]
                if {$best eq "" || $miss < [lindex $best 0] || ($miss == [lindex $best 0] && $fast < [lindex $best 1])} {
                    set best [list $miss $fast $net $size $x $y \
                        [expr {$slow_aim + $advance - $slow}] [expr {$fast_aim + $advance - $fast}]]
                }
            }
        }
    }
    lassign $best miss fast net size x y slow_advance fast_advance
    $buffer_input disconnect
    $buffer_input connect $net
    $buffer_inst swapMaster [[ord::get_db] findMaster $size]
    $buffer_inst setLocation $x $y
    set_dont_touch $buffer
    utl::info FLW 932 [format "%s on %s through %s: %.1f ps ahead of its %d launching flops at the slow corner, %.1f ps at the fast one" \
        $name [$net getName] $size $slow_advance [llength $launch] $fast_advance]
}

# Time the port budgets against the tree
# The constraints are read again now that the tree is built, so that the
# port delays count from the mean clock arrival at the registers.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(WAY_FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the timing after repair
set report $::env(REPORTS_DIR)/4_way_clock.rpt
report_clock_latency -digits 1 > $report
report_clock_skew -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
foreach name $::detached_memories {
    set memory_clock [get_pins -of_objects [get_cells $name] -filter "name == clk"]
    set out [open $report a]
    puts $out "Memory clock [get_full_name $memory_clock]"
    close $out
    report_arrival -scene slow $memory_clock >> $report
    report_arrival -scene fast $memory_clock >> $report
}
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $report
