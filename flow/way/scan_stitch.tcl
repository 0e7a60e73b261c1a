# Scan chain stitching

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 4

# Return the single load of a net, or NULL
proc single_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [llength [$net getBTerms]] <= 1} {
        return [lindex $loads 0]
    }
    return NULL
}

# Return the driving cell pin of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Count the cell pins and ports that a net drives
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc is_buffer {inst} {
    string match BUFx* [[$inst getMaster] getName]
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFHx* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    utl::error FLW 920 "Only $flop_count scan flops to stitch."
}

# Order the flops in a serpentine over bands of 5.4 um
# Even bands run left to right and odd bands right to left, so that each
# link is short and the chains start near the pin corner.
set band [expr {round(5.4 * $dbu)}]
set keyed {}
foreach entry $flops {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lindex $entry 3
}]

# Group the flops by clock gate, each group in its serpentine order
# A link between flops of two gated branches is timed with little of their
# spread credited back, and the location order alone crossed between the
# pipeline's gates at almost every link: hold repair then put 1,697 buffers
# into the partition, nearly all on scan inputs (run emt_way-route-3b). A
# chain now crosses from one gate's flops to the next only once.
proc clock_gate_of {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return none
        }
        set net [[$inst findITerm A] getNet]
    }
    return none
}

set groups [dict create]
foreach inst $ordered {
    dict lappend groups [clock_gate_of [[$inst findITerm CLK] getNet]] $inst
}
set ordered [concat {*}[dict values $groups]]
utl::info FLW 925 "[dict size $groups] clock groups in the chains."

# Cut the order into chains of equal length
set chains {}
for {set c 0} {$c < $chain_count} {incr c} {
    set first [expr {($c * $flop_count) / $chain_count}]
    set last [expr {(($c + 1) * $flop_count) / $chain_count - 1}]
    lappend chains [lrange $ordered $first $last]
}

# Stitch each chain from scan_in[c] to scan_out[c]
for {set c 0} {$c < $chain_count} {incr c} {
    set members [lindex $chains $c]

    # Find the net behind the scan input and its port buffer
    set input_port [$block findBTerm "scan_in\[$c\]"]
    set source [$input_port getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$c\]"]
        $input_port connect $source
    }
    set load [single_load $source]
    if {$load ne "NULL" && [is_buffer [$load getInst]]} {
        set source [[[$load getInst] findITerm Y] getNet]
    }

    # Link each flop's SI to the previous output
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $source
        set source [[$inst findITerm QN] getNet]
    }

    # Drive the scan output in place of its tie cell
    set output_port [$block findBTerm "scan_out\[$c\]"]
    set port_net [$output_port getNet]
    set driver [net_driver $port_net]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set sink_pin [[$driver getInst] findITerm A]
        set tie_net [$sink_pin getNet]
        $sink_pin disconnect
        $sink_pin connect $source
    } else {
        set tie_net $port_net
        $output_port disconnect
        $output_port connect $source
    }

    # Remove the tie cell once it drives nothing else
    # The RTL's tie net may also feed constant memory inputs.
    set tie [net_driver $tie_net]
    if {[load_count $tie_net] == 0} {
        if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$tie getInst]
        }
        odb::dbNet_destroy $tie_net
    } elseif {$tie_net eq $port_net} {
        # Rename a tie net that keeps the port's name
        # Written out, a net named after the port stands for the port itself,
        # so the tie cell would drive the scan output and its loads would read
        # the chain.
        $tie_net rename "scan_tie_$c"
    }

    utl::info FLW 921 "Scan chain $c: [llength $members] flops from [[lindex $members 0] getName] to [[lindex $members end] getName]."
}

# Save the placed and stitched design as DEF
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
