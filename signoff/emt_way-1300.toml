include = ["signoff/emt_way-1300.limits.toml", "signoff/emt_way.common.toml"]

# The 1.3 GHz speed grade of the partition
# The design and the paths of the grade's build, which an ECO variant gives
# on the command line (-D)
[vars]
way_design = "designs/emt_way-1300.json"
way_synth = "build/grade_1300/emt_way/synth/emt_way.v"
way_final = "build/grade_1300/emt_way/flow/results/asap7/emt_way/base"

# Each mode's constraints read the 1.3 GHz grade's period and budgets
[[mode]]
name = "func"
sdc = ["constraints/emt_way.func.sdc"]
vars = { EMT_GRADE_SETTINGS = "constraints/grade_1300.tcl" }

[[mode]]
name = "shift"
sdc = ["constraints/emt_way.shift.sdc"]
vars = { EMT_GRADE_SETTINGS = "constraints/grade_1300.tcl" }

# Port budgets of the partition at the grade: the 1.2 GHz grade's shares of
# the period, 40% in and 60% out, rounded up to the picosecond
# (specification, section Speed grades). The shift mode keeps the base
# budgets.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.020, 0.308]
output_ns = [-0.020, 0.462]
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

# The grade's goal keeps 10 ps of setup for the metal-only ECO stage. Its
# power and area are recorded against the 1.2 GHz grade, with no goal.
[[goal]]
figure = "setup_slack_ns"
min = 0.010
