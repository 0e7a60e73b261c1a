# Speed grade 1.2 GHz, as released
# The build lives in build/, and the flow runs on its own settings alone.
GRADE_BUILD := $(GRADE_BUILD_$(GRADE))
GRADE_CONFIG_SUFFIX :=
GRADE_PERIOD_NS := 0.833
GRADE_WAY_FLOW_VARS :=
GRADE_SLICE_FLOW_VARS :=

# Project checks: the flat setup kept for metal-only changes (ps) and the
# register files' power in the top's drop check (mW)
GRADE_FLAT_SETUP_FLOOR := 20
GRADE_REGFILE_MW := 1
