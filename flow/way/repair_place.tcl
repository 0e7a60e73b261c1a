# Setup repair after placement

# Bar the platform's cells again, since this step does not load the list
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Record setup as global placement left it
set report $::env(REPORTS_DIR)/3_place_repair.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
    -digits 1 >> $report

# Repair setup on the placed wires before legalization
# The stock flow repairs timing only after the clock tree. Threshold swaps
# are allowed. At the typical corner of the power goal the cells' leakage is
# under a tenth of their power, so speed bought with a lower threshold costs
# less than speed bought with size or buffers, and the recovery on the
# global route takes back what slack allows.
repair_timing -setup -repair_tns 100
