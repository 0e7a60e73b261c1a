# Slice layout additions

# Scan enable
# The layout leaves scan_en free at the functional periods, so that the shift
# paths get hold repair, and bounds it here so that its tree is built and
# timed.
# Bounded from the pin as the resets are, since an input delay on one clock would time it into the other clock's flops.
set scan_enable [get_ports scan_en]
set_max_delay -ignore_clock_latency $core_period -from $scan_enable
set_false_path -hold -from $scan_enable
