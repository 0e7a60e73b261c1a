# Table memory placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Find the four memories by master class, in slot order
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories $inst
    }
}
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]
if {[llength $memories] != 4} {
    utl::error FLW 904 "Expected four table memories, found [llength $memories]."
}
set master [[lindex $memories 0] getMaster]
set memory_width [$master getWidth]
set memory_height [$master getHeight]

# Split the free width into three logic columns
# Slots 0 and 1 stand back to back, then slots 2 and 3. The middle column
# serves two memories and gets half of the free width.
set free_width [expr {[$core dx] - 4 * $memory_width}]
set side_column [expr {$free_width / 4}]
set middle_column [expr {$free_width / 2}]

# Snap places to the site width in x and to the M4 pitch in y
# The memories' pins lie on M4 tracks only if the origin is on the 48 nm grid.
set site_step [expr {round(0.054 * $dbu)}]
set m4_step [expr {round(0.048 * $dbu)}]
proc snap_down {value step} { expr {$step * ($value / $step)} }

set x0 [expr {[$core xMin] + [snap_down $side_column $site_step]}]
set x2 [expr {$x0 + 2 * $memory_width + [snap_down $middle_column $site_step]}]
set y [snap_down [expr {[$core yMax] - $memory_height}] $m4_step]

# Place pins toward the columns
# R0 keeps the pins on the left edge, MY turns them to the right edge.
set places [list \
    [list $x0 R0] \
    [list [expr {$x0 + $memory_width}] MY] \
    [list $x2 R0] \
    [list [expr {$x2 + $memory_width}] MY]]

foreach inst $memories place $places {
    lassign $place x orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    utl::info FLW 903 [format "Memory %s at (%.3f, %.3f) %s" [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}

# Set halos as placement keep-outs
foreach inst $memories {
    if {[$inst getHalo] ne "NULL"} {
        continue
    }
    odb::dbBox_create $inst \
        [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
        [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}
