# Slice pin regions

set square $::env(SQUARE)
set margin $::env(PIN_MARGIN)

# Put lookup and result pins low on the west edge, under square A
set_io_pin_constraint -pin_names [get_ports {lkp_* res_*}] -region left:0-$margin

# Put the register port, clocks, resets and scan under the hub
set hub_right [expr {2 * $square}]
set_io_pin_constraint -pin_names [get_ports {reg_* core_clk core_rst_n scan_*}] \
  -region bottom:$square-$hub_right
