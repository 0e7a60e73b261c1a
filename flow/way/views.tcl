# Partition views for one corner

set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)

# Read this corner's cells and the memory view alone
set code [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
                       OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
                       SEQ_${vt}_${code}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $results/6_final.odb

# Write the views under names of this session's own
# Each view is renamed into place once whole, because another build can
# read the views meanwhile.
set suffix .[pid].tmp

# Extract the routed wires
# ASAP7 has one set of extraction rules, so both corners' files hold the
# same wires and differ only in their name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $views/emt_way_$corner.spef
write_spef $spef$suffix
read_spef $spef$suffix

# Read the constraints with the tree built
# The loads that the constraints set are timed only after the wires are
# read again.
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
read_spef $spef$suffix
set_propagated_clock [all_clocks]

# Leave the clock source latency out of the model
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing model, and the abstract once
set lib $views/emt_way_$corner.lib
set lef $views/emt_way.lef
write_timing_model -library_name emt_way_$corner -cell_name emt_way $lib$suffix
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $lef$suffix
}

# Rename the views into place
# The timing model goes last, because make takes the abstract to be current
# once the slow model is.
file rename -force $spef$suffix $spef
if {$corner eq "slow"} {
    file rename -force $lef$suffix $lef
}
file rename -force $lib$suffix $lib
