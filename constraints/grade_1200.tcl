# Speed grade 1.2 GHz: the core period and the port budgets (ps)
# Read by every constraint file of both levels and both modes, which the
# grade's settings name in the variable EMT_GRADE_SETTINGS.

# Functional core period
set core_period 833.0

# Top: lookup input and core scan inputs 45% of the period, result output
# and core scan outputs 40%; the register port keeps 2.0 ns.
set lookup_input_budget 375
set result_output_budget 333

# Partition: inputs 40% and outputs 60% of the period, as released
set way_input_budget [expr {0.40 * $core_period}]
set way_output_budget [expr {0.60 * $core_period}]

# Top layout: extra hold kept on the lookup inputs, none at this grade
set lookup_hold_margin 0
