# Exact-match slice build

SHELL := bash
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
BUILD ?= build

include tools/tools.mk

.PHONY: all synth-way place-way check-way equiv-way picture-way clean-way FORCE
all: place-way

# Record the content of a stage's inputs
# The stamp is rewritten only when the digest changes, so a stage runs again
# when its inputs differ in content, not when they are only touched.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

# Way partition
WAY_BUILD := $(BUILD)/emt_way
WAY_SYNTH := $(WAY_BUILD)/synth
WAY_FLOW := $(WAY_BUILD)/flow
WAY_RESULTS := $(WAY_FLOW)/results/asap7/emt_way/base
WAY_REPORTS := $(WAY_FLOW)/reports/asap7/emt_way/base
WAY_CONFIG := flow/way/config.mk
WAY_SDC := constraints/emt_way.func.sdc
WAY_RTL := $(sort $(wildcard rtl/way/*.sv)) $(sort $(wildcard rtl/common/*.sv)) rtl/mem/emt_table_ram.sv
WAY_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
WAY_SCRIPTS := $(filter-out flow/way/picture.tcl,$(sort $(wildcard flow/way/*.tcl)))

# The platform sets the barred cells itself, so the flop without a scan twin
# is added on the command line.
WAY_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
WAY_FLOW_ARGS := -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(WAY_CONFIG)) \
	WORK_HOME=$(abspath $(WAY_FLOW)) WAY_BUILD=$(abspath $(WAY_BUILD)) \
	DONT_USE_CELLS='$(WAY_DONT_USE)' $(FLOW_TOOL_VARS)

# Synthesis
synth-way: $(WAY_SYNTH)/emt_way.v

$(WAY_SYNTH)/inputs.sha256: FORCE
	$(call content_stamp,$(WAY_RTL) $(WAY_SDC) tools/synth.tcl tools/tools.mk,$(WAY_RTL))

$(WAY_SYNTH)/emt_way.v: $(WAY_SYNTH)/inputs.sha256
	@echo "synthesizing emt_way"
	@printf '%s\n' $(WAY_RTL) >$(WAY_SYNTH)/files.f
	@rm -rf $(WAY_SYNTH)/stages
	$(call synthesize,emt_way,$(WAY_SYNTH)/files.f,$(WAY_SDC),$(WAY_SYNTH),,$(WAY_MACRO_LIBS))
	@grep -h 'FLOW-040' $(WAY_SYNTH)/emt_way.synth.log || true

# Floorplan and placement
place-way: $(WAY_RESULTS)/3_place.odb

$(WAY_FLOW)/inputs.sha256: FORCE
	$(call content_stamp,$(WAY_SYNTH)/emt_way.v $(WAY_SDC) $(WAY_CONFIG) $(WAY_SCRIPTS) tools/tools.mk,$(WAY_DONT_USE))

$(WAY_FLOW)/inputs.sha256: | $(WAY_SYNTH)/emt_way.v

$(WAY_RESULTS)/3_place.odb: $(WAY_FLOW)/inputs.sha256
	@echo "placing emt_way"
	@mkdir -p $(WAY_RESULTS)
	cp $(WAY_SYNTH)/emt_way.v $(WAY_RESULTS)/1_2_yosys.v
	cp $(WAY_SDC) $(WAY_RESULTS)/1_2_yosys.sdc
	$(MAKE) $(WAY_FLOW_ARGS) do-1_synth do-floorplan do-place

# Floorplan and scan check
check-way: $(WAY_RESULTS)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(WAY_RESULTS)/3_3_place_gp.def \
		--config $(WAY_CONFIG) --lef-dir $(FLOW_HOME)/platforms/asap7/lef

# Equivalence of the placed netlist with the RTL
equiv-way: $(WAY_RESULTS)/3_place.odb
	$(call equivalence,emt_way,$(WAY_SYNTH)/files.f,$(WAY_RESULTS)/3_place.v,$(WAY_BUILD)/eqcheck,$(WAY_SYNTH)/stages)

# Layout picture
picture-way: $(WAY_BUILD)/placed.png

$(WAY_BUILD)/placed.png: $(WAY_RESULTS)/3_place.odb flow/way/picture.tcl
	LAYOUT_DEF=$(abspath $(WAY_RESULTS)/3_place.def) PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_splash -exit flow/way/picture.tcl

clean-way:
	rm -rf $(WAY_BUILD)

# Top level
-include flow/slice/slice.mk
