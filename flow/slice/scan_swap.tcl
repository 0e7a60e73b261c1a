# Top scan flop swap

# Swap the flops as the partition does
source [file join [file dirname [info script]] .. way scan_swap.tcl]

# Read the constraints again
# Exceptions that name the swapped flops as cells were dropped with them,
# among them the bound on the held read data.
read_sdc $::env(SLICE_FLOW_SDC)
