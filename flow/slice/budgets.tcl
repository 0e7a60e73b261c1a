# Top port budgets as numbers

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the slow cells, the register files and the partition's view
foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                       OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                       SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $::env(WAY_VIEWS)/emt_way_slow.lib
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(SLICE_SPEF)

# Read the mode's constraints with the tree built
# The budgets count from the mean clock arrival at the port registers of
# each clock, which the constraints find on the built tree and the routed
# wires. Written out, they stand as plain delays against the clock and the
# register nearest that mean.
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 1 $::env(BUDGETS_SDC)
puts "budgets: wrote $::env(BUDGETS_SDC)"
