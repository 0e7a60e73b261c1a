# Detailed route views

# Save the routed design as DEF for tools that read no database
write_def $::env(RESULTS_DIR)/5_2_route.def
