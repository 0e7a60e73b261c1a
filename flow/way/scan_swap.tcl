# Scan flop swap

# Take the layout tool's design settings of the speed grade, if it has any
if {[info exists ::env(LAYOUT_SETTINGS_TCL)] && $::env(LAYOUT_SETTINGS_TCL) ne ""} {
    source $::env(LAYOUT_SETTINGS_TCL)
}

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 910 "The netlist has no scan_en net."
}

# Swap each DFFHQNx<n> for SDFHx<n> of the same threshold
# Each flop keeps its name, clock, data and output. SE takes scan_en, and SI
# takes the flop's own output until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set old_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $old_name -> drive suffix]} {
        continue
    }
    set new_master [$db findMaster SDFHx${drive}_${suffix}]
    if {$new_master eq "NULL"} {
        utl::error FLW 911 "No scan flop SDFHx${drive}_${suffix} for [$inst getName]."
    }

    # Record the old connections and place
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]

    # Replace the cell
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $new_master $name]
    $scan_flop setOrient $orient
    $scan_flop setLocation $x $y
    if {$status ne "NONE"} {
        $scan_flop setPlacementStatus $status
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable

    # Give an unread flop an output net for its own SI
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}.scan_q"]
        [$scan_flop findITerm QN] connect $output
    }
    [$scan_flop findITerm SI] connect $output
    incr swapped
}

utl::info FLW 912 "Swapped $swapped flops for scan flops."
