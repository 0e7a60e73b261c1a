# Global placement views

# Save the global placement
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
