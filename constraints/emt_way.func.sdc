# Way partition, functional mode

# Speed grade
# The core period and the port budgets come from the grade's settings, which
# EMT_GRADE_SETTINGS names (constraints/grade_1200.tcl or grade_1300.tcl).
source $::env(EMT_GRADE_SETTINGS)

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25.0 [get_clocks core_clk]
set_clock_uncertainty -hold 10.0 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The table memories have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Test controls
# Hold scan_en low, because the flops shift only in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Port budgets
# Both sides of every port are registered, with about 120 um of buffered wire
# between the top's register and the pin corner. Inputs arrive 40% of the
# period (the grade's way_input_budget) after the mean clock arrival (clock to output 55 ps, wire 150 ps,
# skew across levels 40 ps, and margin). Outputs leave 60% (way_output_budget) to the top (wire
# 150 ps, setup 30 ps, skew 40 ps, and margin). The early figures give the
# top's register no credit for its wire beyond 35 ps at the fast corner, less
# the 40 ps skew, and ask outputs to hold 20 ps for the top's hold time and skew.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set data_inputs [all_inputs -no_clocks]

set_input_delay {*}$outside -max $way_input_budget $data_inputs
set_input_delay {*}$outside -min 20.0 $data_inputs
set_output_delay {*}$outside -max $way_output_budget [all_outputs]
set_output_delay {*}$outside -min -20.0 [all_outputs]

# Way number
# way_id is tied at the top to a different value in each of the four copies
# and never changes in operation, so it is bounded by one period rather than
# held to a port budget, and has no hold check. Case analysis would fix one
# copy's value into the partition's timing views.
set_max_delay -ignore_clock_latency -from [get_ports {way_id[*]}] $core_period
set_false_path -hold -from [get_ports {way_id[*]}]
