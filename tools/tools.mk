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
FLOW_TOOL_VARS = OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS)

# Equivalence of a netlist with the RTL
# Arguments: top module, file list, netlist, work folder, synthesis stages.
equivalence = bash tools/eqcheck.sh $(1) $(2) $(3) $(4) $(5)
