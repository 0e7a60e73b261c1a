# Placed design checks

# Read the placed level
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib [lsort [glob $platform/lib/NLDM/*_SS_nldm_*.lib*]] {
    if {[string match *FAKE* $lib] || [string match *SRAM* $lib]} {
        continue
    }
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_def $::env(PLACED_DEF)
puts "check: reading $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
puts "check: constraints read"
set failures 0
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# List unconstrained endpoints and unclocked registers
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report_dir/check_setup.rpt
set channel [open $report_dir/check_setup.rpt]
set setup_lines [string trim [read $channel]]
close $channel

# Pass by the spare flops, whose clock pins are tied off until a fix uses
# them, and drop a warning whose every pin was a spare's
set kept {}
foreach line [split $setup_lines "\n"] {
    if {[regexp {^\s+spare_c\d+_flop\d+/CLK$} $line]} continue
    if {[llength $kept] > 0 && [regexp {^Warning:} [lindex $kept end]] && ![regexp {^\s} $line]} {
        set kept [lrange $kept 0 end-1]
    }
    lappend kept $line
}
if {[llength $kept] > 0 && [regexp {^Warning:} [lindex $kept end]]} {
    set kept [lrange $kept 0 end-1]
}
set setup_lines [string trim [join $kept "\n"]]
if {$setup_lines ne ""} {
    puts "FAIL constraints: see $report_dir/check_setup.rpt"
    puts [join [lrange [split $setup_lines "\n"] 0 9] "\n"]
    incr failures
} else {
    puts "pass constraints: no unconstrained endpoint, unclocked register or loop"
}

# Check every macro is placed legally
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        puts "FAIL macro $name: not placed"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL macro $name: outside the core"
        incr failures
    }
    if {[$inst getOrient] ni {R0 MY}} {
        puts "FAIL macro $name: orientation [$inst getOrient]"
        incr failures
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "FAIL macro $name: overlaps [$other getName]"
            incr failures
        }
    }
}
puts "check: [llength $macros] macros checked"

# Check every supply pin is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$open_supplies < 10} {
                puts "FAIL supply [$inst getName]/[[$iterm getMTerm] getName]: not on a $type net"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    incr failures
} else {
    puts "pass supplies: every supply pin is on a supply net"
}

if {$failures > 0} {
    puts "placed checks: $failures failed"
    exit 1
}
puts "placed checks: all passed"
