# Speed grade 1.3 GHz: the core period and the port budgets (ps)
# Read by every constraint file of both levels and both modes, which the
# grade's settings name in the variable EMT_GRADE_SETTINGS. The budgets keep
# the shares of the 1.2 GHz grade, rounded up to the picosecond
# (specification, section Speed grades).

# Functional core period
set core_period 769.0

# Top: lookup input and core scan inputs 45% of the period, result output
# and core scan outputs 40%; the register port keeps 2.0 ns.
set lookup_input_budget [expr {ceil(0.45 * $core_period)}]
set result_output_budget [expr {ceil(0.40 * $core_period)}]

# Partition: inputs 40% and outputs 60% of the period
set way_input_budget [expr {ceil(0.40 * $core_period)}]
set way_output_budget [expr {ceil(0.60 * $core_period)}]

# Top layout: extra hold kept on the lookup inputs (the layout constraints
# of the top give the reason)
set lookup_hold_margin 10
