# Top views for one corner

set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)

# Read this corner's cells, the register files and the partition's view
set code [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
                       OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
                       SEQ_${vt}_${code}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $::env(WAY_VIEWS)/emt_way_$corner.lib
read_db $results/6_final.odb

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $views/emt_slice_$corner.spef
write_spef $spef
read_spef $spef

# Read the constraints with the tree built
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
read_spef $spef
set_propagated_clock [all_clocks]

# Leave the clock source latency out of the model
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing model, and the abstract once
write_timing_model -library_name emt_slice_$corner -cell_name emt_slice $views/emt_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/emt_slice.lef
}
