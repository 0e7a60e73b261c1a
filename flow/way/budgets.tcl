# Partition port budgets as numbers

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*]] {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the constraints with the tree built
# The budgets count from the mean clock arrival at the port registers, which
# the constraints find on the built tree. Written out, they stand as plain
# delays against core_clk.
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 1 $::env(BUDGETS_SDC)
