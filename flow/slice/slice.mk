# Slice top build

SLICE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW    := $(SLICE_ROOT)/flow/slice
SLICE_BUILD   ?= $(SLICE_ROOT)/build/emt_slice
SLICE_SYNTH   := $(SLICE_BUILD)/synth
SLICE_RESULTS := $(SLICE_BUILD)/results/asap7/emt_slice/base
SLICE_REPORTS := $(SLICE_BUILD)/reports/asap7/emt_slice/base
SLICE_SDC     := $(SLICE_ROOT)/constraints/emt_slice.func.sdc
SLICE_THREADS ?= 4
FLOW_HOME     ?= /opt/orfs/flow
OPENROAD      ?= openroad

SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_LIB_DIR  := $(SLICE_PLATFORM)/lib/NLDM

# Partition views
SLICE_WAY_VIEWS    ?= $(SLICE_ROOT)/build/handoff/emt_way
SLICE_WAY_LEF      ?= $(SLICE_WAY_VIEWS)/emt_way.lef
SLICE_WAY_LIB_SLOW ?= $(SLICE_WAY_VIEWS)/emt_way_slow.lib

# Sources
# The partition's own file declares its ports, and it stays a black box.
SLICE_RTL = $(sort $(wildcard $(SLICE_ROOT)/rtl/common/*.sv)) \
            $(SLICE_ROOT)/rtl/mem/emt_cmd_ram.sv \
            $(SLICE_ROOT)/rtl/mem/emt_park_ram.sv \
            $(sort $(wildcard $(SLICE_ROOT)/rtl/slice/*.sv)) \
            $(SLICE_ROOT)/rtl/way/emt_way.sv
SLICE_MACRO_LIBS = $(SLICE_LIB_DIR)/fakeregfile_128x64.lib \
                   $(SLICE_LIB_DIR)/fakeregfile_64x64.lib \
                   $(SLICE_WAY_LIB_SLOW)

# Layout flow on the slice's settings
# The netlist and SDC of synthesis are named as made, so that each call
# starts from them. The platform sets the barred cells itself, so the flop
# without a scan twin is added here.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_FLOW)/config.mk WORK_HOME=$(SLICE_BUILD) \
  SLICE_WAY_VIEWS=$(SLICE_WAY_VIEWS) SLICE_WAY_LEF=$(SLICE_WAY_LEF) \
  SYNTH_NETLIST_FILES=$(SLICE_SYNTH)/emt_slice.v \
  DONT_USE_CELLS='$(SLICE_DONT_USE)' $(FLOW_TOOL_VARS) \
  -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

.PHONY: synth-slice floorplan-slice place-slice-global place-slice \
        image-slice check-slice check-slice-case clean-slice

# Synthesis with the partition as a black box
synth-slice: $(SLICE_RESULTS)/1_synth.odb

$(SLICE_SYNTH)/emt_slice.v: SYNTH_THREADS = $(SLICE_THREADS)
$(SLICE_SYNTH)/emt_slice.v: $(SLICE_RTL) $(SLICE_SDC) $(SLICE_WAY_LIB_SLOW)
	@echo "synthesizing emt_slice"
	@mkdir -p $(SLICE_SYNTH)
	@printf '%s\n' $(SLICE_RTL) >$(SLICE_SYNTH)/files.f
	$(call synthesize,emt_slice,$(SLICE_SYNTH)/files.f,$(SLICE_SDC),$(SLICE_SYNTH),emt_way,$(SLICE_MACRO_LIBS))
	@grep -h 'FLOW-040' $(SLICE_SYNTH)/emt_slice.synth.log || true

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_SYNTH)/emt_slice.v
	@mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_SYNTH)/emt_slice.v $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_ORFS) do-1_synth

# Outline, partitions, memories, taps and grid
floorplan-slice: $(SLICE_RESULTS)/2_floorplan.odb

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_WAY_LEF) $(SLICE_FLOW)/config.mk \
    $(SLICE_FLOW)/macros.tcl $(SLICE_FLOW)/pdn.tcl $(SLICE_FLOW)/finish_floorplan.tcl
	@echo "floorplanning emt_slice"
	$(SLICE_ORFS) do-floorplan

# Global placement with pins
place-slice-global: $(SLICE_RESULTS)/3_3_place_gp.odb

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_FLOW)/pins.tcl \
    $(SLICE_FLOW)/save_global_place.tcl
	@echo "placing emt_slice globally"
	$(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Design repair, setup repair and detailed placement
place-slice: $(SLICE_RESULTS)/3_place.odb

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_FLOW)/repair_place.tcl \
    $(SLICE_FLOW)/save_place.tcl
	@echo "placing emt_slice in detail"
	$(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@head -4 $(SLICE_REPORTS)/3_place_slice.rpt

# Picture of the placed top
image-slice: $(SLICE_BUILD)/placed.png

$(SLICE_BUILD)/placed.png: $(SLICE_RESULTS)/3_place.odb $(SLICE_FLOW)/image.tcl
	DEF=$(SLICE_RESULTS)/3_place.def IMAGE=$@ WAY_LEF=$(SLICE_WAY_LEF) PLATFORM_DIR=$(SLICE_PLATFORM) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(SLICE_FLOW)/image.tcl

# Hold the placed top to its floorplan
check-slice: $(SLICE_RESULTS)/3_place.odb
	DEF=$(SLICE_RESULTS)/3_place.def WAY_LEF=$(SLICE_WAY_LEF) PLATFORM_DIR=$(SLICE_PLATFORM) \
	  CONFIG=$(SLICE_FLOW)/config.mk \
	  $(OPENROAD) -no_init -no_splash -exit $(SLICE_ROOT)/scripts/check_top_floorplan.tcl

# Show that the check fails on a broken floorplan
SLICE_BAD_CASE = $(SLICE_ROOT)/tests/cases/slice_floorplan_bad
check-slice-case:
	@if DEF=$(SLICE_BAD_CASE)/emt_slice.def WAY_LEF=$(SLICE_BAD_CASE)/emt_way.lef \
	  PLATFORM_DIR=$(SLICE_PLATFORM) \
	  $(OPENROAD) -no_init -no_splash -exit $(SLICE_ROOT)/scripts/check_top_floorplan.tcl; then \
	  echo "floorplan check passed a broken floorplan"; exit 1; \
	else \
	  echo "floorplan check failed the broken floorplan, as it must"; \
	fi

clean-slice:
	rm -rf $(SLICE_SYNTH) $(SLICE_BUILD)/results $(SLICE_BUILD)/logs \
	  $(SLICE_BUILD)/reports $(SLICE_BUILD)/objects $(SLICE_BUILD)/placed.png
