# Slice scan shift constraints

set shift_period 10000

# Speed grade
# The core period and the port budgets come from the grade's settings, which
# EMT_GRADE_SETTINGS names (constraints/grade_1200.tcl or grade_1300.tcl).
source $::env(EMT_GRADE_SETTINGS)

# Crossings keep the functional core period
set crossing_bound $core_period

# core_clk
create_clock -name core_clk -period $shift_period [get_ports core_clk]

# reg_clk
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]

# Margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Register files
# Their models have a typical view only, so their cell delays take 10% each
# way to cover both corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Chains 0 to 19, lookup and result on core_clk
set core_in [get_ports {lkp_valid lkp_key[*]}]
set core_out [get_ports {res_valid res_hit res_fence_hit res_data[*]}]
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 4000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 4000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# Scan enable
# scan_en is left free, as in the partition's shift mode, so that its paths to
# the scan flops, the clock gates' test enables and the partitions' scan_en
# pins are timed. Its budget counts from core_clk, whose registers take most
# of it. The reg_clk registers are timed against the same edge, since both
# clocks shift on the tester's one period. A second delay against reg_clk
# would let scan_en move some 300 ps before the core_clk tree delivers its
# edge, a time that the tester never gives it.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_outside -max 4000 $scan_enable
set_input_delay {*}$core_outside -min 0 $scan_enable

# Chain 20 and register port on reg_clk
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[20]}]
set register_out [get_ports {reg_ack reg_rdata[*] reg_irq scan_out[20]}]
set_input_delay {*}$reg_outside -max 4000 $register_in
set_input_delay {*}$reg_outside -min 0 $register_in
set_output_delay {*}$reg_outside -max 4000 $register_out
set_output_delay {*}$reg_outside -min 0 $register_out

# Clock-domain crossings
# Each crossing keeps its functional bound of one core period from clock pin
# to capture, because the clocks stay asynchronous while shifting. Hold is
# cut on the same paths, because the capture edge bears no relation to the
# launch.

# Gray write pointer of the command FIFO into core_clk
set write_pointer [get_pins -hierarchical u_reg_port.u_cmd_fifo.u_write_sync.stage1*/D]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks reg_clk] -to $write_pointer
set_false_path -hold -from [get_clocks reg_clk] -to $write_pointer

# Gray pop pointer of the command FIFO into reg_clk
set pop_pointer [get_pins -hierarchical u_reg_port.u_cmd_fifo.u_pop_sync.stage1*/D]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to $pop_pointer
set_false_path -hold -from [get_clocks core_clk] -to $pop_pointer

# Read return toggle into reg_clk
set return_toggle [get_pins -hierarchical u_reg_port.u_read_return.u_toggle_sync.stage1*/D]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to $return_toggle
set_false_path -hold -from [get_clocks core_clk] -to $return_toggle

# Read return data into reg_clk
# The data changes at the core edge that flips the toggle and holds until the
# next read, so reg_rdata samples it only after the toggle has passed its
# two-stage synchronizer, two reg_clk edges or more after it settled.
set return_held [get_cells -hierarchical u_reg_port.u_read_return.held_data*]
set return_capture [get_pins -hierarchical u_reg_port.u_front.reg_rdata*/D]
set_max_delay -ignore_clock_latency $crossing_bound -from $return_held -to $return_capture
set_false_path -hold -from $return_held -to $return_capture

# Interrupt level into reg_clk
set interrupt_level [get_pins -hierarchical u_reg_port.u_irq_sync.u_irq_sync.stage1*/D]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to $interrupt_level
set_false_path -hold -from [get_clocks core_clk] -to $interrupt_level

# Reset pins
# Both resets are asserted asynchronously and released through synchronizers
# in both domains, so they come with no input delay and only this bound.
set reset_pins [get_ports {core_rst_n reg_rst_n}]
set_max_delay -ignore_clock_latency $crossing_bound -from $reset_pins
set_false_path -hold -from $reset_pins
