# Gate-level synthesis

# Read settings given as name=value words
foreach word $argv {
    regexp {^([A-Za-z_]+)=(.*)$} $word -> name value
    set setting($name) $value
}
foreach name {top files sdc netlist} {
    if {![info exists setting($name)]} { error "synth.tcl: $name=... is required" }
}
foreach {name default} {blackboxes {} stages {} report {} threads 8 vts {LVT RVT SLVT} leak_price 0.04 extra_libs {} lib_dir {} late_derate 1.10} {
    if {![info exists setting($name)]} { set setting($name) $default }
}

set_thread_count $setting(threads)

# Load slow-corner cells of every threshold
set lib_dir $setting(lib_dir)
foreach vt $setting(vts) {
    foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz AO_${vt}_SS_nldm_211120.lib.gz
                   OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                   SEQ_${vt}_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}

# Load macro views after the cells, which set the units
foreach lib $setting(extra_libs) {
    read_liberty $lib
}

# Bar cells the layout can not use
# DFFHQNx* is kept because the scan swap maps it onto SDFH, which has no twin for DFFHQx4.
# DFFASR* stays free for the reset synchronizers, which are not scanned.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Price the leakiest thresholds
set_layout_estimate -figures [list leak_price $setting(leak_price)]

# Read sources
set blackbox_args {}
foreach box $setting(blackboxes) {
    lappend blackbox_args -blackbox $box
}
set sources {}
set list_file [open $setting(files)]
foreach line [split [read $list_file] \n] {
    set line [string trim [regsub {//.*$|#.*$} $line {}]]
    if {$line ne ""} { lappend sources $line }
}
close $list_file
read_rtl -top $setting(top) -unit_per_file {*}$blackbox_args $sources

read_sdc -read_dir /opt/signoff $setting(sdc)

# Leave room for placement
# Logic is built under a late derate 5% above the layout's, since a given
# clock is otherwise met with no spare for wires and the scan multiplexers.
set_timing_derate -late $setting(late_derate) -cell_delay
set_timing_derate -late $setting(late_derate) -net_delay

# Build
set build_args {}
if {$setting(stages) ne ""} {
    lappend build_args -stages $setting(stages)
}
synthesize {*}$build_args

# Hold the share of SLVT cells to the limit
set cell_count 0
set fast_count 0
foreach cell [get_cells *] {
    incr cell_count
    if {[string match *_SL [get_property $cell ref_name]]} {
        incr fast_count
    }
}
set fast_share [expr {double($fast_count) / max($cell_count, 1)}]
puts [format "SLVT cells: %d of %d (%.1f%%)" $fast_count $cell_count [expr {100 * $fast_share}]]
if {$fast_share > 0.28} {
    error "synth.tcl: SLVT cells exceed 28%; raise leak_price"
}

# Write netlist and reports
write_netlist $setting(netlist)
if {$setting(report) ne ""} {
    report_results > $setting(report)
    report_cell_usage >> $setting(report)
    report_checks -path_count 20 -format end >> $setting(report)
    report_checks -path_count 5 >> $setting(report)
}
