# Way partition outline

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_name $::env(PLACE_SITE)
set row_height 0.27

# Sum standard-cell and macro areas of the netlist
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_width [expr {double([$master getWidth]) / $dbu}]
        set macro_height [expr {double([$master getHeight]) / $dbu}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQNx* [$master getName]]} {
        incr flop_count
    }
}

# Add the scan swap, placement and the taps
# Each flop grows by 0.073 um2 from DFFHQNx1 to SDFHx1. Port buffers and the
# repair inside timing-driven placement added 5% to the cells, and taps and
# end caps took 1.4% of the rows, in the first placement of this netlist.
set scan_area [expr {$flop_count * (1.35 - 1.08) * $row_height}]
set placement_growth 1.05
set tap_share 0.014

# Size the square outline for the target utilization
# The rows leave out the memories and their halos, and the core keeps a
# margin of four rows to the die edge for the pins.
set utilization 0.54
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set core_margin [expr {4 * $row_height}]
set keepout_area [expr {4 * ($macro_width + $halo_x) * ($macro_height + $halo_y)}]
set row_area [expr {$placement_growth * ($cell_area + $scan_area) / ($utilization - $tap_share)}]
set core_side [expr {sqrt($row_area + $keepout_area)}]

# Round the die up to a multiple of 0.54 um, two rows and ten sites
set grid 0.54
set die_side [expr {$grid * ceil(($core_side + 2 * $core_margin) / $grid)}]

# A speed grade that keeps the released outline names its side in
# WAY_DIE_SIDE, which then stands in place of the side sized here.
if {[info exists ::env(WAY_DIE_SIDE)] && $::env(WAY_DIE_SIDE) ne ""} {
    utl::info FLW 902 [format "Way outline: %.2f um sized from the netlist, %.2f um kept" \
        $die_side $::env(WAY_DIE_SIDE)]
    set die_side $::env(WAY_DIE_SIDE)
}
set core_high [expr {$die_side - $core_margin}]
utl::info FLW 901 [format "Way outline: cells %.0f um2, scan %.0f um2, memories %.0f um2, die %.2f um square" \
    $cell_area $scan_area $macro_area $die_side]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_margin $core_margin $core_high $core_high]

# Rebuild tracks for the new outline
source $::env(MAKE_TRACKS)
