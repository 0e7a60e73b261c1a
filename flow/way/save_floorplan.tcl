# Floorplan views

# Place the spare cells before the logic
source [file join [file dirname [info script]] spares.tcl]

# Save the floorplan with its grid as DEF
write_def $::env(RESULTS_DIR)/2_floorplan.def
