# Speed grade 1.2 GHz, as released
# The build lives in build/, and the flow runs on its own settings alone.
GRADE_BUILD := $(GRADE_BUILD_$(GRADE))
GRADE_CONFIG_SUFFIX :=
GRADE_PERIOD_NS := 0.833

# Keep the 1.3 GHz grade's settings empty, even if the shell has them
GRADE_WAY_FLOW_VARS := WAY_DIE_SIDE= LAYOUT_SETTINGS_TCL= WAY_CLOCK_BUFFERS= WAY_CLOCK_PIN_BUFFER=0
GRADE_SLICE_FLOW_VARS := LAYOUT_SETTINGS_TCL= CLOCK_ROOT_AREA=0 SLICE_MACRO_HALO=10

# Design descriptions of both levels
GRADE_SLICE_DESIGN := design.json
GRADE_WAY_DESIGN := designs/emt_way.json

# Project checks: the flat setup kept for metal-only changes (ps) and the
# register files' power in the top's drop check (mW)
GRADE_FLAT_SETUP_FLOOR := 20
GRADE_REGFILE_MW := 1

# Largest memory clock lead at SS in the partition's targets check (ps).
# The memory enables had 47 ps of setup in the first routed run, so the lead
# can grow to about 80 ps, and 70 leaves 10 ps for flat timing.
GRADE_MEMORY_ADVANCE_MAX := 70
