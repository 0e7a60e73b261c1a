# Slice layout additions

# Scan enable
# The layout leaves scan_en free at the functional periods, so that the shift
# paths get hold repair, and bounds it from the pin as the resets are, since
# an input delay on one clock would time it into the other clock's flops.
set scan_enable [get_ports scan_en]
set_max_delay -ignore_clock_latency $core_period -from $scan_enable

# Hold every branch to 150 ps
# The shift mode holds scan_en from 0 ps after the mean core_clk arrival at
# the port registers, and the latest scan flop, clock gate or partition pin is
# clocked up to about 120 ps after that mean at SS. 150 ps covers that spread
# and the 10 ps hold uncertainty.
set_min_delay -ignore_clock_latency 150 -from $scan_enable

# Hold the lookup inputs to a margin of the grade's
# Flat timing at SS read the 1.3 GHz top's lookup inputs into the key stage
# 8.9 ps under the hold that the layout's repair had aimed at (-4.9 ps
# against +4 ps, run emt_slice-1300-route-11): the layout times them
# against the partitions' views and its own reference register, chosen on
# estimated wires.
if {$lookup_hold_margin > 0} {
  set_input_delay {*}$core_outside -min [expr {-$lookup_hold_margin}] $lookup_in
}
