include = ["signoff/emt_slice-1300.limits.toml", "signoff/emt_slice.common.toml"]

# The 1.3 GHz speed grade of the top
# Paths of the grade's build and of its partition's views, which an ECO
# variant gives on the command line (-D)
[vars]
slice_design = "designs/emt_slice-1300.json"
slice_synth = "build/grade_1300/emt_slice/synth/emt_slice.v"
slice_final = "build/grade_1300/emt_slice/results/asap7/emt_slice/base"
way_views = "build/grade_1300/handoff/emt_way"
way_report = "build/grade_1300/signoff-way/report.json"
slice_lef = "build/grade_1300/emt_slice/lef"

# Each mode's constraints read the 1.3 GHz grade's period and budgets
[[mode]]
name = "func"
sdc = ["constraints/emt_slice.func.sdc"]
vars = { EMT_GRADE_SETTINGS = "constraints/grade_1300.tcl" }

[[mode]]
name = "shift"
sdc = ["constraints/emt_slice.shift.sdc"]
vars = { EMT_GRADE_SETTINGS = "constraints/grade_1300.tcl" }

# Scan ports in the functional mode
# The chains through the partitions and the core run on core_clk and take the
# lookup budgets; chain 20 runs on reg_clk and takes the register port's.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[11]", "scan_in[12]", "scan_in[13]", "scan_in[14]", "scan_in[15]", "scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]"]
modes = ["func"]
input_ns = [0.0, 0.347]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]", "scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[15]", "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]"]
modes = ["func"]
output_ns = [0.0, 0.308]

[[timing.port]]
name = ["scan_in[20]", "scan_out[20]"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The grade's goal keeps 10 ps of setup for the metal-only ECO stage. Its
# power and area are recorded against the 1.2 GHz grade, with no goal.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

# Faults of the top's scan_en tree, on the grade's build
[[fault]]
name = "slice_scan_enable_unbuffered"
build = "python3 tests/faults/scan_enable_unbuffered.py build/grade_1300/emt_slice/results/asap7/emt_slice/base/6_final.def"
command = "make GRADE=1300 targets-slice -o flat-timing"
says = "FAIL scan_en tree"
needs = ["build/grade_1300/emt_slice/results/asap7/emt_slice/base/6_final.def", "build/grade_1300/emt_way/flow/results/asap7/emt_way/base/6_final.def"]

[[fault]]
name = "partition_scan_enable_open"
build = "python3 tests/faults/partition_scan_enable_open.py build/grade_1300/emt_slice/results/asap7/emt_slice/base/6_final.def u_way2"
command = "make GRADE=1300 targets-slice -o flat-timing"
says = "scan_en misses u_way2/scan_en"
needs = ["build/grade_1300/emt_slice/results/asap7/emt_slice/base/6_final.def", "build/grade_1300/emt_way/flow/results/asap7/emt_way/base/6_final.def"]

# The targets check judges the shift mode's flat summaries as well.
[[fault]]
name = "flat_shift_hold_short"
build = "python3 tests/faults/flat_shift_hold_short.py build/grade_1300/flat/shift/fast.summary"
command = "make GRADE=1300 targets-slice -o flat-timing"
says = "FAIL flat shift hold slack at fast"
needs = ["build/grade_1300/emt_slice/results/asap7/emt_slice/base/6_final.def", "build/grade_1300/emt_way/flow/results/asap7/emt_way/base/6_final.def"]
