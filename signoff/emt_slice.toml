include = ["signoff/emt_slice.limits.toml", "signoff/emt_slice.common.toml"]

# Paths of the build and of the partition's views, which an ECO variant
# gives on the command line (-D)
[vars]
slice_design = "design.json"
slice_synth = "build/emt_slice/synth/emt_slice.v"
slice_final = "build/emt_slice/results/asap7/emt_slice/base"
way_views = "build/handoff/emt_way"
way_report = "build/signoff-way/report.json"
slice_lef = "build/emt_slice/lef"

# Each mode's constraints read the 1.2 GHz grade's period and budgets
[[mode]]
name = "func"
sdc = ["constraints/emt_slice.func.sdc"]
vars = { EMT_GRADE_SETTINGS = "constraints/grade_1200.tcl" }

[[mode]]
name = "shift"
sdc = ["constraints/emt_slice.shift.sdc"]
vars = { EMT_GRADE_SETTINGS = "constraints/grade_1200.tcl" }

# Scan ports in the functional mode
# The chains through the partitions and the core run on core_clk and take the
# lookup budgets; chain 20 runs on reg_clk and takes the register port's.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[11]", "scan_in[12]", "scan_in[13]", "scan_in[14]", "scan_in[15]", "scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]"]
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]", "scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[15]", "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]"]
modes = ["func"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["scan_in[20]", "scan_out[20]"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Release 1.4's goals after the power recovery, against release 1.3's
# 132.87 mW and 3492.5 um2 (release-1.3). The setup goal keeps room for the
# metal-only ECO stage.
[[goal]]
figure = "power_mw"
max = 132.2

[[goal]]
figure = "cell_area_um2"
max = 3492.5

[[goal]]
figure = "setup_slack_ns"
min = 0.020

# Faults of the project's own top and flat checks
# Make takes each target or file named with -o as built, so that the check
# runs on the copy's files without remaking the layouts or flat timing. Flat
# timing names the top's DEF by its full path, which $PWD gives in the copy.
[[fault]]
name = "arm_late"
build = "python3 tests/faults/arm_late.py build/flat/slow.summary"
command = "make targets-slice -o flat-timing"
says = "FAIL partition clock pins at slow"
needs = ["build/emt_slice/results/asap7/emt_slice/base/6_final.def", "build/emt_way/flow/results/asap7/emt_way/base/6_final.def"]

[[fault]]
name = "latency_value_off"
build = "python3 tests/faults/latency_value_off.py build/emt_way/clock_latency.csv"
command = "make latency-check -o flat-timing -o build/emt_way/clock_latency.csv"
says = "partition corners beyond the bound"
needs = ["build/flat/slow.latency.csv", "build/flat/fast.latency.csv"]

[[fault]]
name = "way_outputs_open"
build = "python3 tests/faults/way_outputs_open.py build/emt_slice/results/asap7/emt_slice/base/6_final.v build/emt_way/flow/results/asap7/emt_way/base/6_final.v u_way1"
command = 'make flat-timing -o "$PWD/build/emt_slice/results/asap7/emt_slice/base/6_final.def"'
says = "cross-boundary: no output of u_way1 reaches a top register"
needs = ["build/emt_slice/results/asap7/emt_slice/base/6_final.v", "build/emt_slice/results/asap7/emt_slice/base/6_final.spef", "build/emt_way/flow/results/asap7/emt_way/base/6_final.v", "build/handoff/emt_way/emt_way_slow.spef", "build/handoff/emt_way/emt_way_fast.spef"]

[[fault]]
name = "vcd_timescale"
build = "python3 tests/faults/vcd_timescale.py build/top_ir/gate_sim/workload.vcd"
command = "make ir-slice -o build/top_ir/gate_sim/workload.vcd -o build/handoff/emt_way/emt_way_typical.lib"
says = "top ir: FAIL VDD drop"
needs = ["build/top_ir/gate_sim/workload.vcd", "build/handoff/emt_way/emt_way_typical.lib", "build/emt_slice/results/asap7/emt_slice/base/6_final.odb", "build/emt_slice/results/asap7/emt_slice/base/6_final.spef"]

# The top's drop check reads the partition's drop from the partition's own
# sign-off report, and fails when the figure is missing.
[[fault]]
name = "partition_drop_missing"
build = "python3 tests/faults/partition_drop_missing.py build/signoff-way/report.json"
command = "make ir-slice -o build/top_ir/gate_sim/workload.vcd -o build/handoff/emt_way/emt_way_typical.lib"
says = "top ir: FAIL the partition's sign-off report build/signoff-way/report.json gives no ir_drop_pct"
needs = ["build/signoff-way/report.json", "build/top_ir/gate_sim/workload.vcd", "build/handoff/emt_way/emt_way_typical.lib", "build/emt_slice/results/asap7/emt_slice/base/6_final.odb", "build/emt_slice/results/asap7/emt_slice/base/6_final.spef"]

# The core never leaves its unknown state, so the status read never returns
# and the bench's watchdog ends the run.
[[fault]]
patch = "tests/faults/reset_sync_cut.patch"
command = "make reset-check"
says = "reset check: watchdog"

[[fault]]
name = "slice_scan_enable_cut"
build = "python3 tests/faults/scan_enable_cut.py build/emt_slice/results/asap7/emt_slice/base/6_final.v"
command = "make scan-slice -o finish-slice"
says = "the pattern never reaches scan_out"
needs = ["build/emt_slice/results/asap7/emt_slice/base/6_final.v", "build/emt_way/flow/results/asap7/emt_way/base/6_final.v"]

[[fault]]
name = "result_bits_swapped"
build = "python3 tests/faults/result_bits_swapped.py build/emt_slice/results/asap7/emt_slice/base/6_final.v"
command = "make gatesim-slice -o finish-slice -o route-way"
says = "gate sim: FAIL"
needs = ["build/emt_slice/results/asap7/emt_slice/base/6_final.v", "build/emt_way/flow/results/asap7/emt_way/base/6_final.v"]

# Faults of the top's scan_en tree
[[fault]]
name = "slice_scan_enable_unbuffered"
build = "python3 tests/faults/scan_enable_unbuffered.py build/emt_slice/results/asap7/emt_slice/base/6_final.def"
command = "make targets-slice -o flat-timing"
says = "FAIL scan_en tree"
needs = ["build/emt_slice/results/asap7/emt_slice/base/6_final.def", "build/emt_way/flow/results/asap7/emt_way/base/6_final.def"]

[[fault]]
name = "partition_scan_enable_open"
build = "python3 tests/faults/partition_scan_enable_open.py build/emt_slice/results/asap7/emt_slice/base/6_final.def u_way2"
command = "make targets-slice -o flat-timing"
says = "scan_en misses u_way2/scan_en"
needs = ["build/emt_slice/results/asap7/emt_slice/base/6_final.def", "build/emt_way/flow/results/asap7/emt_way/base/6_final.def"]

# The targets check judges the shift mode's flat summaries as well.
[[fault]]
name = "flat_shift_hold_short"
build = "python3 tests/faults/flat_shift_hold_short.py build/flat/shift/fast.summary"
command = "make targets-slice -o flat-timing"
says = "FAIL flat shift hold slack at fast"
needs = ["build/emt_slice/results/asap7/emt_slice/base/6_final.def", "build/emt_way/flow/results/asap7/emt_way/base/6_final.def"]

# The bench's code sweep flips every word bit of each table memory's read
# data, so a correction that mistakes one syndrome in one slot must fail it.
[[fault]]
patch = "tests/faults/correction_stuck.patch"
fails = "bench"
