# Power recovery check

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
puts "recover check: [[ord::get_db_block] getName] from 3_place.odb, setup floor $::env(RECOVER_SETUP_FLOOR) ps"

# Route the placed level globally, as the global route stage does
source $::env(FASTROUTE_TCL)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)
pin_access
global_route -congestion_iterations 30
puts "recover check: routed globally"

# Add the faulty step of the failing case
if {[info exists ::env(RECOVER_FAULT_TCL)] && $::env(RECOVER_FAULT_TCL) ne ""} {
  source $::env(RECOVER_FAULT_TCL)
}

# Recover power, which stops on an endpoint under its bound
source $::env(RECOVER_TCL)
puts [format "recover check: PASS, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
