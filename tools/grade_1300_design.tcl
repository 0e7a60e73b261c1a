# Layout tool design settings, 1.3 GHz grade

# Let repair buy speed with more area than by default, since the grade's
# cell area has no goal. The setting is kept in the database.
set_opt_config -area_per_period 20
