include = ["signoff/emt_way.limits.toml", "signoff/emt_way.common.toml"]

# The design and the paths of the build that an ECO variant gives on the
# command line (-D)
[vars]
way_design = "designs/emt_way.json"
way_synth = "build/emt_way/synth/emt_way.v"
way_final = "build/emt_way/flow/results/asap7/emt_way/base"

# Each mode's constraints read the 1.2 GHz grade's period and budgets
[[mode]]
name = "func"
sdc = ["constraints/emt_way.func.sdc"]
vars = { EMT_GRADE_SETTINGS = "constraints/grade_1200.tcl" }

[[mode]]
name = "shift"
sdc = ["constraints/emt_way.shift.sdc"]
vars = { EMT_GRADE_SETTINGS = "constraints/grade_1200.tcl" }

# Port budgets of the partition, one set for all four placements. Every port
# is registered on both sides; the derivation is in the specification,
# section Port budgets of the partition.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.020, 0.333]
output_ns = [-0.020, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.020, 4.0]
output_ns = [-0.020, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

# Faults of the project's own partition checks
# Make takes each file named with -o as built, so that the check runs on the
# copy's files without remaking the layout they come from.
[[fault]]
name = "memory_clock_late"
build = "python3 tests/faults/memory_clock_late.py build/emt_way/clock_latency.csv"
command = "make targets-way -o build/emt_way/clock_latency.csv"
says = "FAIL memory clock advance"
needs = ["build/emt_way/flow/results/asap7/emt_way/base/6_final.def", "build/emt_way/flow/results/asap7/emt_way/base/3_3_place_gp.def"]

[[fault]]
name = "scan_enable_unbuffered"
build = "python3 tests/faults/scan_enable_unbuffered.py build/emt_way/flow/results/asap7/emt_way/base/6_final.def"
command = "make targets-way -o build/emt_way/clock_latency.csv"
says = "FAIL scan_en tree"
needs = ["build/emt_way/flow/results/asap7/emt_way/base/6_final.def", "build/emt_way/flow/results/asap7/emt_way/base/3_3_place_gp.def"]

[[fault]]
name = "way_scan_enable_cut"
build = "python3 tests/faults/scan_enable_cut.py build/emt_way/flow/results/asap7/emt_way/base/6_final.v"
command = "make scan-way -o build/emt_way/flow/results/asap7/emt_way/base/6_final.def"
says = "the pattern never reaches scan_out"
needs = ["build/emt_way/flow/results/asap7/emt_way/base/6_final.v"]

# The maps' clock gate check drives the hit and fence maps alone, since the
# top's ports cannot show a bank gate on the inverted clock.
[[fault]]
patch = "tests/faults/map_gate_inverted.patch"
command = "make map-gate-check"
says = "MAP GATE CHECK FAIL"

# Release 1.4's goals after the power recovery, against release 1.3's
# 30.65 mW and 2582.0 um2 (release-1.3). The setup goal keeps room for the
# metal-only ECO stage.
[[goal]]
figure = "power_mw"
max = 30.5

[[goal]]
figure = "cell_area_um2"
max = 2582.0

[[goal]]
figure = "setup_slack_ns"
min = 0.020
