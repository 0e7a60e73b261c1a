# Exact-match slice limits at the 1.3 GHz grade, from the specification
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Register file power scaled from 1 mW at 1.2 GHz
[power]
macro_mw = { fakeregfile_128x64 = 1.1, fakeregfile_64x64 = 1.1 }

[timing]
max_delay_ns = 0.769

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# Lookup input 45% and result output 40% of the core period
[[timing.port]]
name = ["lkp_*"]
modes = ["func"]
input_ns = [0.0, 0.347]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.308]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*", "reg_irq"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# One lookup a cycle at 0.769 ns with one idle slot in 128
[[goal]]
figure = "bench_lookup_mpps"
min = 1290.0

# Outline of the 1.2 GHz grade: the L's bounding box, 349.92 x 233.28 um
[[goal]]
figure = "die_area_um2"
max = 81630.0
