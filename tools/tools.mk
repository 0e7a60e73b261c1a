# Tool setup

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
OPENROAD ?= openroad

SYNTH_THREADS ?= 8
FLOW_THREADS ?= 4
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Synthesis of one level
# Arguments: top module, file list, constraints, output folder, black boxes,
# macro views. The netlist is written as FOLDER/TOP.v, with a report and the
# stages that guide the equivalence check.
synthesize = $(GATESYN) tools/synth.tcl top=$(1) files=$(2) sdc=$(3) \
	netlist=$(4)/$(1).v report=$(4)/$(1).synth.rpt stages=$(4)/stages \
	lib_dir=$(ASAP7_LIB_DIR) extra_libs="$(6)" blackboxes="$(5)" \
	threads=$(SYNTH_THREADS) >$(4)/$(1).synth.log 2>&1

# Layout tool for the stock flow
# A speed grade may add settings of the tool's own: the 1.3 GHz grade works
# at high effort in every stage and lets repair spend more area on speed.
# The session's settings go where the platform's hook is sourced, at each
# design load, and the design's into the database after the floorplan.
LAYOUT_GRADE_VARS_1300 = PLATFORM_TCL=$(abspath tools/grade_1300_session.tcl) \
	LAYOUT_SETTINGS_TCL=$(abspath tools/grade_1300_design.tcl)
LAYOUT_GRADE_FILES = $(wildcard tools/grade_$(GRADE)_*.tcl)
FLOW_TOOL_VARS = OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) $(LAYOUT_GRADE_VARS_$(GRADE))

# Equivalence of a netlist with the RTL
# Arguments: top module, file list, netlist, work folder, synthesis stages.
equivalence = bash tools/eqcheck.sh $(1) $(2) $(3) $(4) $(5)

# Layout tool for the project's own scripts
# Arguments: script, log, environment settings. The log's tail is shown when
# the script fails.
LAYOUT_THREADS ?= 8
LAYOUT = $(LAYPNR) -no_splash -threads $(LAYOUT_THREADS) -exit
layout_script = env $(3) $(LAYOUT) $(1) >$(2) 2>&1 \
	|| { tail -20 $(2); exit 1; }

# Simulator for netlist benches
# The command takes a file list and a top module after it. Cell models run
# without their specify blocks, from a random start state.
SIMULATE ?= $(POPPY) sim -nospecify --threads 4 --seed 1 -f
