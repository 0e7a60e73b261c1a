# Way partition limits at the 1.3 GHz grade, from the specification
kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Table memory power scaled from 3 mW at 1.2 GHz
[power]
macro_mw = { fakeram_256x128 = 3.25 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# Outline of the 1.2 GHz grade: 105.30 um square
[[goal]]
figure = "die_area_um2"
max = 11090.0
