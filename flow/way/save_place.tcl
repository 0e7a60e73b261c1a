# Placement views and timing

# Save the placed design as DEF and netlist
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# Report setup, which binds at the slow corner
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
    -format end -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
