# Placement views and report

# Save the placed design
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

set report $::env(REPORTS_DIR)/3_place_slice.rpt
estimate_parasitics -placement

# Count placed cells without taps, fill and decap
set cells 0
set macros 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Write cell count and timing
set out [open $report w]
puts $out [format "placed cells %d (area %.1f um2), macros %d" $cells $area $macros]
close $out
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -path_group core_clk -group_path_count 3 -fields {fanout cap slew} >> $report
puts "slice placement report in $report"
