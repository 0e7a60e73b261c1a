# Layout tool session settings, 1.3 GHz grade

# Keep the platform's own hook, which this file stands in for
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Work every stage at high effort, which the session does not keep
set_effort high
