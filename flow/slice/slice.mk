# Slice top build

SLICE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW    := $(SLICE_ROOT)/flow/slice
SLICE_BUILD   ?= $(abspath $(BUILD))/emt_slice
SLICE_SYNTH   := $(SLICE_BUILD)/synth
SLICE_RESULTS := $(SLICE_BUILD)/results/asap7/emt_slice/base
SLICE_REPORTS := $(SLICE_BUILD)/reports/asap7/emt_slice/base
SLICE_SDC     := $(SLICE_ROOT)/constraints/emt_slice.func.sdc
SLICE_FLOW_SDC := $(SLICE_BUILD)/constraints/emt_slice.flow.sdc
SLICE_THREADS ?= 4
FLOW_HOME     ?= /opt/orfs/flow
OPENROAD      ?= openroad

SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_LIB_DIR  := $(SLICE_PLATFORM)/lib/NLDM

# Partition views
SLICE_WAY_VIEWS    ?= $(abspath $(BUILD))/handoff/emt_way
SLICE_WAY_LEF      ?= $(SLICE_WAY_VIEWS)/emt_way.lef
SLICE_WAY_LIB_SLOW ?= $(SLICE_WAY_VIEWS)/emt_way_slow.lib
SLICE_WAY_LIB_FAST ?= $(SLICE_WAY_VIEWS)/emt_way_fast.lib
SLICE_WAY_LATENCY  ?= $(abspath $(BUILD))/emt_way/clock_latency.csv

# Digests of the partition views
# The top's stages depend on what the views hold and not on their dates,
# because another build can rewrite a view while a stage reads it. Each
# stamp covers the views of its stage and is made after them, so the
# partition and its views come first. Every layout stage from 1_synth on
# reads the abstract and both timing views. The views are named from the
# tree's root, so that a build folder copied from another tree keeps its
# stamps.
SLICE_WAY_STAMPS := $(SLICE_BUILD)/way_views
way_views_stamp = $(call content_stamp,$(patsubst $(SLICE_ROOT)/%,%,$(1)))

$(SLICE_WAY_STAMPS)/synth.sha256: FORCE | $(SLICE_WAY_LIB_SLOW)
	$(call way_views_stamp,$(SLICE_WAY_LIB_SLOW))

$(SLICE_WAY_STAMPS)/layout.sha256: FORCE | $(SLICE_WAY_LEF) $(SLICE_WAY_LIB_SLOW) $(SLICE_WAY_LIB_FAST)
	$(call way_views_stamp,$(SLICE_WAY_LEF) $(SLICE_WAY_LIB_SLOW) $(SLICE_WAY_LIB_FAST))

$(SLICE_WAY_STAMPS)/clock.sha256: FORCE | $(SLICE_WAY_LATENCY)
	$(call way_views_stamp,$(SLICE_WAY_LATENCY))

$(SLICE_WAY_STAMPS)/gds.sha256: FORCE | $(SLICE_WAY_VIEWS)/emt_way.gds
	$(call way_views_stamp,$(SLICE_WAY_VIEWS)/emt_way.gds)

# The grade's settings
# The constraints read the grade's period and budgets, and the flow takes the
# grade's settings on its command line, so both are stamped by content and
# every stage from synthesis on follows them.
$(SLICE_BUILD)/grade.sha256: FORCE
	$(call content_stamp,$(GRADE_SETTINGS) $(LAYOUT_GRADE_FILES) tools/tools.mk,$(GRADE_SLICE_FLOW_VARS))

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
# without a scan twin is added here. The stock flow runs a stage's steps as
# goals of one make, which must go in order, so it runs one job at a time.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SLICE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_FLOW)/config.mk WORK_HOME=$(SLICE_BUILD) \
  SLICE_WAY_VIEWS=$(SLICE_WAY_VIEWS) SLICE_WAY_LEF=$(SLICE_WAY_LEF) SLICE_WAY_LATENCY=$(SLICE_WAY_LATENCY) \
  SYNTH_NETLIST_FILES=$(SLICE_SYNTH)/emt_slice.v SLICE_FLOW_SDC=$(SLICE_FLOW_SDC) \
  SLICE_REGFILE_LEF_DIR=$(SLICE_BUILD)/lef \
  DONT_USE_CELLS='$(SLICE_DONT_USE)' $(FLOW_TOOL_VARS) $(GRADE_SLICE_FLOW_VARS) \
  -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

.PHONY: synth-slice floorplan-slice place-slice-global place-slice \
        cts-slice global-route-slice route-slice finish-slice \
        image-slice route-image-slice check-slice check-slice-case \
        flat-timing flat-timing-case cross-boundary-case cross-boundary-inputs-case \
        cross-boundary-outputs-case targets-slice targets-slice-case spares-slice spares-slice-case clean-slice

# Register file views for the router
# The kit's views leave a 0.1 um strip along each edge out of the M4
# obstruction, where the supply stripes end, and the router then fits via
# enclosures between the pins and the stripes. The run-time copies obstruct
# the whole M4 area, as the table memories' views do.
SLICE_REGFILE_LEFS = $(foreach m,fakeregfile_128x64 fakeregfile_64x64,$(SLICE_BUILD)/lef/$(m).lef)

$(SLICE_BUILD)/lef/%.lef: $(SLICE_PLATFORM)/lef/%.lef
	@mkdir -p $(@D)
	awk '/^ *SIZE / { width = $$2 } /^ *OBS/ { obs = 1 } \
	  obs && /LAYER M4/ { m4 = 1 } \
	  m4 && /RECT/ { sub(/RECT .*/, "RECT 0 0 " width " " $$5 " ;"); m4 = 0 } { print }' $< >$@
	@grep -q "RECT 0 0 $$(awk '/^ *SIZE /{print $$2; exit}' $<) " $@ || { echo "$@: M4 obstruction not widened"; rm $@; exit 1; }

# Synthesis with the partition as a black box
synth-slice: $(SLICE_RESULTS)/1_synth.odb

$(SLICE_SYNTH)/emt_slice.v: SYNTH_THREADS = $(SLICE_THREADS)
$(SLICE_SYNTH)/emt_slice.v: $(SLICE_RTL) $(SLICE_SDC) $(SLICE_BUILD)/grade.sha256 $(SLICE_WAY_STAMPS)/synth.sha256
	@echo "synthesizing emt_slice"
	@mkdir -p $(SLICE_SYNTH)
	@printf '%s\n' $(SLICE_RTL) >$(SLICE_SYNTH)/files.f
	$(call synthesize,emt_slice,$(SLICE_SYNTH)/files.f,$(SLICE_SDC),$(SLICE_SYNTH),emt_way,$(SLICE_MACRO_LIBS))
	@grep -h 'FLOW-040' $(SLICE_SYNTH)/emt_slice.synth.log || true

# Layout constraints with scan_en free
# The functional constraints lose their scan_en case analysis and take the
# layout's bound on scan_en in its place.
SLICE_LAYOUT_SDC := $(SLICE_ROOT)/constraints/emt_slice.layout.sdc

$(SLICE_FLOW_SDC): $(SLICE_SDC) $(SLICE_LAYOUT_SDC) $(SLICE_BUILD)/grade.sha256
	@mkdir -p $(@D)
	sed '/^set_case_analysis 0 \[get_ports scan_en\]$$/d' $< >$@
	@test $$(($$(wc -l <$<) - $$(wc -l <$@))) -eq 1 || { echo "$@: scan_en case analysis not found"; rm $@; exit 1; }
	{ echo; cat $(SLICE_LAYOUT_SDC); } >>$@

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_SYNTH)/emt_slice.v $(SLICE_FLOW_SDC) $(SLICE_REGFILE_LEFS) \
    $(SLICE_WAY_STAMPS)/layout.sha256
	@mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_SYNTH)/emt_slice.v $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_FLOW_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_ORFS) do-1_synth

# Outline, partitions, memories, taps and grid
floorplan-slice: $(SLICE_RESULTS)/2_floorplan.odb

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_WAY_STAMPS)/layout.sha256 $(SLICE_REGFILE_LEFS) $(SLICE_FLOW)/config.mk \
    $(SLICE_ROOT)/flow/way/scan_swap.tcl $(SLICE_FLOW)/scan_swap.tcl $(SLICE_FLOW)/macros.tcl $(SLICE_FLOW)/pdn.tcl $(SLICE_FLOW)/finish_floorplan.tcl \
    $(SLICE_FLOW)/spares.tcl $(SLICE_ROOT)/flow/spares.tcl $(SLICE_FLOW)/root_area.tcl $(SLICE_FLOW)/fastroute.tcl
	@echo "floorplanning emt_slice"
	$(SLICE_ORFS) do-floorplan

# Global placement with pins
place-slice-global: $(SLICE_RESULTS)/3_3_place_gp.odb

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_FLOW)/pins.tcl \
    $(SLICE_FLOW)/scan_stitch.tcl
	@echo "placing emt_slice globally"
	$(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Design repair, setup repair and detailed placement
place-slice: $(SLICE_RESULTS)/3_place.odb

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_FLOW)/repair_place.tcl \
    $(SLICE_FLOW)/save_place.tcl
	@echo "placing emt_slice in detail"
	$(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@head -4 $(SLICE_REPORTS)/3_place_slice.rpt

# Clock tree, timing repair and hold
SLICE_CLOCK_SCRIPTS = $(SLICE_FLOW)/clock_trunk.tcl $(SLICE_FLOW)/clock_finish.tcl $(SLICE_FLOW)/wire_rc.tcl \
    $(SLICE_FLOW)/root_area.tcl
cts-slice: $(SLICE_RESULTS)/4_cts.odb

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_CLOCK_SCRIPTS) $(SLICE_WAY_STAMPS)/clock.sha256
	@echo "building the clock tree of emt_slice"
	$(SLICE_ORFS) do-cts
	@head -8 $(SLICE_REPORTS)/4_slice_clock.rpt

# Global routing
# The check at its end stops before detailed routing on overflow or
# far-missed setup.
global-route-slice: $(SLICE_RESULTS)/5_1_grt.odb

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(SLICE_FLOW)/route_check.tcl \
    $(SLICE_ROOT)/flow/recover.tcl $(SLICE_ROOT)/flow/route_overflow.tcl
	@echo "routing emt_slice globally"
	$(SLICE_ORFS) do-5_1_grt

# Hub decap, detailed routing and fill
route-slice: $(SLICE_RESULTS)/5_route.odb

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_FLOW)/hub_decap.tcl $(SLICE_FLOW)/save_route.tcl \
    $(SLICE_FLOW)/root_area.tcl
	@echo "routing emt_slice in detail"
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final timing, netlist, DEF and the GDS with the partitions
finish-slice: $(SLICE_RESULTS)/6_final.gds

$(SLICE_RESULTS)/6_final.def: $(SLICE_RESULTS)/5_route.odb $(SLICE_FLOW)/final_timing.tcl $(SLICE_FLOW)/final_layer_rc.tcl
	@echo "finishing emt_slice"
	$(SLICE_ORFS) do-finish

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.def $(SLICE_WAY_STAMPS)/gds.sha256
	$(SLICE_ORFS) do-gds

# Flat timing across both levels
# Each mode and corner runs in a session of its own, with the final netlists
# of both levels and the extracted wires of the top and of each partition
# copy. The functional mode writes to FLAT_DIR and the shift mode to
# FLAT_DIR/shift.
FLAT_DIR ?= $(abspath $(BUILD))/flat
WAY_FINAL ?= $(abspath $(BUILD))/emt_way/flow/results/asap7/emt_way/base
TOP_FINAL = $(SLICE_RESULTS)/6_final
flat_settings = FLAT_CORNER=$(1) FLAT_DIR=$(2) PLATFORM_DIR=$(SLICE_PLATFORM) \
  TOP_NETLIST=$(3) TOP_SPEF=$(4) TOP_SDC=$(SLICE_ROOT)/constraints/emt_slice.$(7).sdc FLAT_MODE=$(7) \
  WAY_NETLIST=$(5) WAY_SPEF=$(6) FLAT_PATHS=$(FLAT_PATHS)
flat_run = $(call layout_script,$(SLICE_ROOT)/scripts/flat_timing.tcl,$(2)/$(1).log,$(call flat_settings,$(1),$(2),$(3),$(4),$(5),$(6),$(7)))

flat-timing flat-timing-case: LAYOUT_THREADS = $(SLICE_THREADS)
flat-timing: $(SLICE_RESULTS)/6_final.def $(WAY_FINAL)/6_final.v
	@mkdir -p $(FLAT_DIR)/shift
	@for run in func:$(FLAT_DIR) shift:$(FLAT_DIR)/shift; do \
	  mode=$${run%%:*}; dir=$${run#*:}; \
	  for corner in slow fast; do \
	    echo "flat timing in the $$mode mode at the $$corner corner"; \
	    $(call flat_run,$$corner,$$dir,$(TOP_FINAL).v,$(TOP_FINAL).spef,$(WAY_FINAL)/6_final.v,$(SLICE_WAY_VIEWS)/emt_way_$$corner.spef,$$mode) \
	      && tail -1 $$dir/$$corner.log || exit 1; \
	  done; \
	done

# Show that flat timing fails on a partition SPEF without wires
FLAT_BAD_CASE = $(SLICE_ROOT)/tests/cases/flat_timing_bad
flat-timing-case:
	@mkdir -p $(SLICE_BUILD)/flat-case
	@if env $(call flat_settings,slow,$(SLICE_BUILD)/flat-case,$(TOP_FINAL).v,$(TOP_FINAL).spef,$(WAY_FINAL)/6_final.v,$(FLAT_BAD_CASE)/emt_way_slow.spef,func) \
	    $(LAYOUT) $(SLICE_ROOT)/scripts/flat_timing.tcl >$(SLICE_BUILD)/flat-case/slow.log 2>&1; then \
	  echo "flat timing passed a partition without wires"; exit 1; \
	else \
	  grep -h 'FAIL' $(SLICE_BUILD)/flat-case/slow.log; echo "flat timing failed the bad case, as it must"; \
	fi

# Show that the cross-boundary report fails on a top whose copy u_way3 is
# renamed
cross-boundary-case: LAYOUT_THREADS = $(SLICE_THREADS)
cross-boundary-case:
	@mkdir -p $(SLICE_BUILD)/cross-case
	sed 's/\bu_way3\b/u_way9/g' $(TOP_FINAL).v >$(SLICE_BUILD)/cross-case/emt_slice.v
	sed 's/\bu_way3\b/u_way9/g' $(TOP_FINAL).spef >$(SLICE_BUILD)/cross-case/emt_slice.spef
	@if env $(call flat_settings,slow,$(SLICE_BUILD)/cross-case,$(SLICE_BUILD)/cross-case/emt_slice.v,$(SLICE_BUILD)/cross-case/emt_slice.spef,$(WAY_FINAL)/6_final.v,$(SLICE_WAY_VIEWS)/emt_way_slow.spef,func) \
	    $(LAYOUT) $(SLICE_ROOT)/scripts/flat_timing.tcl >$(SLICE_BUILD)/cross-case/slow.log 2>&1; then \
	  echo "the cross-boundary report passed a top without u_way3"; exit 1; \
	else \
	  grep -h 'FAIL' $(SLICE_BUILD)/cross-case/slow.log; echo "the cross-boundary report failed the bad case, as it must"; \
	fi

# Show that the cross-boundary report fails on a top whose copy u_way3 has
# its inputs, or its outputs, left open
# Every input or output port of the copy that the partition's netlist
# declares is cut, but for core_clk, so that flat timing still reaches the
# report. Each case must end with its own FAIL line.
cut_way3 = awk -v direction=$(1) ' \
  FNR == NR { if ($$1 == direction && $$NF != "core_clk;") { name = $$NF; sub(/;$$/, "", name); cut[name] = 1 } next } \
  /^ *emt_way u_way3 \(/ { inside = 1 } \
  inside && !cutting && match($$0, /\.[A-Za-z0-9_]+\(/) && (substr($$0, RSTART + 1, RLENGTH - 2) in cut) { \
    head = substr($$0, 1, RSTART + RLENGTH - 1); cutting = 1; cuts++ } \
  cutting && /\)[,;][ \t]*$$/ { print head ($$0 ~ /\)\);[ \t]*$$/ ? "));" : "),"); cutting = 0; \
    if ($$0 ~ /\);[ \t]*$$/) inside = 0; next } \
  cutting { next } \
  inside && /\);[ \t]*$$/ { inside = 0 } \
  { print } \
  END { printf "%d %s ports of u_way3 cut\n", cuts, direction > "/dev/stderr"; if (!cuts) exit 1 }' \
  $(WAY_FINAL)/6_final.v $(TOP_FINAL).v >$(2)

cross_cut_case = \
  mkdir -p $(SLICE_BUILD)/cross-$(1); \
  $(call cut_way3,$(2),$(SLICE_BUILD)/cross-$(1)/emt_slice.v) || exit 1; \
  if env $(call flat_settings,slow,$(SLICE_BUILD)/cross-$(1),$(SLICE_BUILD)/cross-$(1)/emt_slice.v,$(TOP_FINAL).spef,$(WAY_FINAL)/6_final.v,$(SLICE_WAY_VIEWS)/emt_way_slow.spef,func) \
      $(LAYOUT) $(SLICE_ROOT)/scripts/flat_timing.tcl >$(SLICE_BUILD)/cross-$(1)/slow.log 2>&1; then \
    echo "the cross-boundary report passed a top with the $(1) of u_way3 cut"; exit 1; \
  fi; \
  grep -h 'FAIL' $(SLICE_BUILD)/cross-$(1)/slow.log; \
  if grep -q 'FAIL: .*cross-boundary: $(3)' $(SLICE_BUILD)/cross-$(1)/slow.log; then \
    echo "the cross-boundary report failed the top with the $(1) of u_way3 cut, as it must"; \
  else \
    echo "flat timing failed before the cross-boundary report"; exit 1; \
  fi

cross-boundary-inputs-case cross-boundary-outputs-case: LAYOUT_THREADS = $(SLICE_THREADS)
cross-boundary-inputs-case:
	@$(call cross_cut_case,inputs,input,no input of u_way3 comes from a top register)

cross-boundary-outputs-case:
	@$(call cross_cut_case,outputs,output,no output of u_way3 reaches a top register)

# Targets of the slice
# Both modes' flat summaries are judged, and the scan_en tree is traced in
# the routed top.
targets_run = $(PYTHON) $(SLICE_ROOT)/scripts/check_slice_targets.py --top-def $(1) --way-def $(2) \
  --way-lef $(SLICE_WAY_LEF) --flat-dir $(3) --shift-dir $(3)/shift --lef-dir $(SLICE_PLATFORM)/lef \
  --flat-setup-floor $(GRADE_FLAT_SETUP_FLOOR)

targets-slice: flat-timing
	$(call targets_run,$(SLICE_RESULTS)/6_final.def,$(WAY_FINAL)/6_final.def,$(FLAT_DIR))

# Show that the target check fails on figures over their limits
# The case's shift summaries miss setup at SS and hold at FF, and both
# misses must be reported.
TARGETS_BAD_CASE = $(SLICE_ROOT)/tests/cases/slice_targets_bad
targets-slice-case:
	@mkdir -p $(SLICE_BUILD)/targets-case
	@if $(call targets_run,$(TARGETS_BAD_CASE)/emt_slice.def,$(WAY_FINAL)/6_final.def,$(TARGETS_BAD_CASE)) \
	    >$(SLICE_BUILD)/targets-case/check.log 2>&1; then \
	  cat $(SLICE_BUILD)/targets-case/check.log; echo "target check passed figures over their limits"; exit 1; \
	fi
	@grep -h '^FAIL' $(SLICE_BUILD)/targets-case/check.log
	@grep -q '^FAIL flat shift setup slack at slow' $(SLICE_BUILD)/targets-case/check.log \
	  && grep -q '^FAIL flat shift hold slack at fast' $(SLICE_BUILD)/targets-case/check.log \
	  || { echo "target check did not judge the shift mode's summaries"; exit 1; }
	@echo "target check failed the bad case, as it must"

# Spare cells of the top and their reach inside the hub
# The cells in the channels and the pin margin, mostly repeaters, are
# listed but not judged. The failing case keeps one cluster.
SPARE_REACH_SLICE := 20
SLICE_CHANNEL := $(shell awk '$$1 == "export" && $$2 == "CHANNEL" { print $$4 }' $(SLICE_FLOW)/config.mk)
spare_report_slice = $(PYTHON) $(SLICE_ROOT)/scripts/spare_report.py --def $(1) --lef-dir $(SLICE_PLATFORM)/lef \
  --extra-lef $(SLICE_WAY_LEF) --hub-channel $(SLICE_CHANNEL) --units --min-clusters 1 \
  --max-reach $(SPARE_REACH_SLICE) --trunk-clearance 1.0

spares-slice: $(SLICE_RESULTS)/6_final.def
	$(call spare_report_slice,$<)

spares-slice-case: $(SLICE_RESULTS)/6_final.def
	@mkdir -p $(SLICE_BUILD)/spares_case
	grep -v -E '^ *- spare_c([1-9][0-9]|0[1-9])_' $< >$(SLICE_BUILD)/spares_case/6_final.def
	@if $(call spare_report_slice,$(SLICE_BUILD)/spares_case/6_final.def); then \
	  echo "spare check passed a top with one cluster"; exit 1; \
	else \
	  echo "spare check failed the top with one cluster, as it must"; \
	fi

$(SLICE_ROOT)/runs/emt_slice-spares.png: $(SLICE_RESULTS)/6_final.def $(SLICE_ROOT)/scripts/spare_picture.py
	$(PYTHON) $(SLICE_ROOT)/scripts/spare_picture.py --def $< --lef-dir $(SLICE_PLATFORM)/lef \
	  --extra-lef $(SLICE_WAY_LEF) --window 105 0 245 133 --width 800 --out $@

# Picture of the routed top
route-image-slice: $(SLICE_ROOT)/runs/emt_slice-route.png

$(SLICE_ROOT)/runs/emt_slice-route.png: $(SLICE_RESULTS)/6_final.def $(SLICE_FLOW)/image.tcl
	DEF=$(SLICE_RESULTS)/6_final.def IMAGE=$@ IMAGE_WIDTH=900 WAY_LEF=$(SLICE_WAY_LEF) PLATFORM_DIR=$(SLICE_PLATFORM) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(SLICE_FLOW)/image.tcl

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
