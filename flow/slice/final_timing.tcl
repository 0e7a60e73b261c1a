# Final timing with extracted wires

# Read the extracted wires into each corner
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Report setup at the slow corner and hold at the fast one
set report $::env(REPORTS_DIR)/6_slice_final.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 2 -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 2 -digits 1 >> $report
utl::info FLW 995 [format "Final: setup slack %.1f ps, hold slack %.1f ps." \
  [worst_slack -max] [worst_slack -min]]
