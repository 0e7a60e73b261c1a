# Global route check

# Recover power on the global route's wires
source $::env(RECOVER_TCL)

# Record setup, hold and the layer usage after global routing
estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/5_way_global_route.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report

# Copy the router's usage table of its first route into the report
set log [open $::env(LOG_DIR)/5_1_grt.tmp.log]
set text [read $log]
close $log
set table [lindex [regexp -all -inline {Final congestion report:\n.*?\nTotal[^\n]*\n} $text] end]
set out [open $report a]
puts $out $table
close $out

# Stop before detailed routing on overflow or unless setup is nearly met
source [file join [file dirname $::env(RECOVER_TCL)] route_overflow.tcl]
set overflowed [route_overflow]
set overflow [llength $overflowed]
if {$overflow > 0} {
    utl::error FLW 942 "Global route overflows in $overflow gcells: [join [lrange $overflowed 0 9] {, }]."
}
set setup [worst_slack -max]
if {$setup < $::env(ROUTE_SETUP_FLOOR)} {
    utl::error FLW 943 [format "Setup slack after global routing is %.1f ps, under %s ps." $setup $::env(ROUTE_SETUP_FLOOR)]
}
utl::info FLW 941 [format "Global route: no overflow, setup slack %.1f ps, hold slack %.1f ps." \
    $setup [worst_slack -min]]
