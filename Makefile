# Exact-match slice build

SHELL := bash
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# Speed grade
# GRADE is 1200 (the released 1.2 GHz grade, built in build/) or 1300 (the
# 1.3 GHz grade, in build/grade_1300/). The grade's make file gives its build
# folder, its flow settings and its checks' figures, and every constraint
# file reads the grade's period and budgets from the settings that
# EMT_GRADE_SETTINGS names.
GRADE ?= 1200
GRADE_BUILD_1200 := build
GRADE_BUILD_1300 := build/grade_1300
include flow/grade_$(GRADE).mk
BUILD ?= $(GRADE_BUILD)
GRADE_SETTINGS := constraints/grade_$(GRADE).tcl
export EMT_GRADE_SETTINGS := $(abspath $(GRADE_SETTINGS))
export BENCH_PERIOD_NS := $(GRADE_PERIOD_NS)
SIGNOFF_WAY_CONFIG := signoff/emt_way$(GRADE_CONFIG_SUFFIX).toml
SIGNOFF_SLICE_CONFIG := signoff/emt_slice$(GRADE_CONFIG_SUFFIX).toml

include tools/tools.mk

.PHONY: all synth-way place-way route-way views-way targets-way scan-way check-way equiv-way recover-check recover-check-bad \
	picture-way route-picture-way signoff-way clean-way FORCE placed-check-way ci spares-way spares-way-case spare-pictures \
	reset-check reset-check-bad handoff handoff-base signoff scan-slice scan-slice-bad gatesim-slice gatesim-slice-bad \
	latency-check latency-check-bad latency-sensitivity latency-sweep-table merged-picture
all: place-way

# Record the content of a stage's inputs
# The stamp is rewritten only when the digest changes, so a stage runs again
# when its inputs differ in content, not when they are only touched. An
# empty list stamps no file, as when the top is synthesized without the
# partition's timing view.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) </dev/null; echo '$(2)'; } >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

# Copy a file into place whole
# The copy is written under a name of this shell's own and then renamed,
# because another build can read the file meanwhile.
copy_into_place = cp $(1) $(2).$$$$.tmp && mv -f $(2).$$$$.tmp $(2)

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
WAY_LATE_SCRIPTS := flow/way/picture.tcl flow/way/clock_detach.tcl flow/way/clock_attach.tcl \
	flow/way/route_check.tcl flow/way/save_route.tcl flow/way/final_timing.tcl flow/way/views.tcl
WAY_SCRIPTS := $(filter-out $(WAY_LATE_SCRIPTS),$(sort $(wildcard flow/way/*.tcl))) flow/spares.tcl
WAY_HANDOFF := $(BUILD)/handoff/emt_way
WAY_FLOW_SDC := $(WAY_BUILD)/constraints/emt_way.flow.sdc
WAY_VIEWS_SDC := $(WAY_BUILD)/constraints/emt_way.views.sdc
WAY_THREADS := 4

# The platform sets the barred cells itself, so the flop without a scan twin
# is added on the command line. The stock flow runs a stage's steps as goals
# of one make, which must go in order, so it runs one job at a time.
WAY_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
WAY_FLOW_ARGS := -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(WAY_CONFIG)) \
	WORK_HOME=$(abspath $(WAY_FLOW)) WAY_BUILD=$(abspath $(WAY_BUILD)) \
	WAY_FLOW_SDC=$(abspath $(WAY_FLOW_SDC)) \
	DONT_USE_CELLS='$(WAY_DONT_USE)' $(FLOW_TOOL_VARS) NUM_CORES=$(WAY_THREADS) $(GRADE_WAY_FLOW_VARS) \
	-o $(abspath $(WAY_RESULTS))/1_2_yosys.v -o $(abspath $(WAY_RESULTS))/1_2_yosys.sdc

# Layout constraints
# The layout times the functional constraints with scan_en left free, so
# that the shift paths get hold repair too. The timing views leave out the
# drivers of the inputs as well, because the model would otherwise count the
# clock driver into every arc.
$(WAY_FLOW_SDC): $(WAY_SDC)
	@mkdir -p $(@D)
	sed '/^set_case_analysis 0 \[get_ports scan_en\]$$/d' $< >$@
	@test $$(($$(wc -l <$<) - $$(wc -l <$@))) -eq 1 || { echo "$@: scan_en case analysis not found"; rm $@; exit 1; }

$(WAY_VIEWS_SDC): $(WAY_FLOW_SDC)
	sed '/^set_driving_cell /d' $< >$@
	@test $$(($$(wc -l <$<) - $$(wc -l <$@))) -eq 1 || { echo "$@: one set_driving_cell line expected"; rm $@; exit 1; }

# Synthesis
synth-way: $(WAY_SYNTH)/emt_way.v

$(WAY_SYNTH)/inputs.sha256: FORCE
	$(call content_stamp,$(WAY_RTL) $(WAY_SDC) $(GRADE_SETTINGS) tools/synth.tcl tools/tools.mk,$(WAY_RTL))

$(WAY_SYNTH)/emt_way.v: $(WAY_SYNTH)/inputs.sha256
	@echo "synthesizing emt_way"
	@printf '%s\n' $(WAY_RTL) >$(WAY_SYNTH)/files.f
	@rm -rf $(WAY_SYNTH)/stages
	$(call synthesize,emt_way,$(WAY_SYNTH)/files.f,$(WAY_SDC),$(WAY_SYNTH),,$(WAY_MACRO_LIBS))
	@grep -h 'FLOW-040' $(WAY_SYNTH)/emt_way.synth.log || true

# Floorplan and placement
place-way: $(WAY_RESULTS)/3_place.odb

$(WAY_FLOW)/inputs.sha256: FORCE
	$(call content_stamp,$(WAY_SYNTH)/emt_way.v $(WAY_SDC) $(GRADE_SETTINGS) $(WAY_CONFIG) $(WAY_SCRIPTS) tools/tools.mk $(LAYOUT_GRADE_FILES),$(WAY_DONT_USE) $(GRADE_WAY_FLOW_VARS))

$(WAY_FLOW)/inputs.sha256: | $(WAY_SYNTH)/emt_way.v

$(WAY_RESULTS)/3_place.odb: $(WAY_FLOW)/inputs.sha256 $(WAY_FLOW_SDC)
	@echo "placing emt_way"
	@mkdir -p $(WAY_RESULTS)
	cp $(WAY_SYNTH)/emt_way.v $(WAY_RESULTS)/1_2_yosys.v
	cp $(WAY_FLOW_SDC) $(WAY_RESULTS)/1_2_yosys.sdc
	$(MAKE) $(WAY_FLOW_ARGS) do-1_synth do-floorplan do-place

# Clock tree
WAY_CLOCK_SCRIPTS := flow/way/clock_detach.tcl flow/way/clock_attach.tcl

$(WAY_RESULTS)/4_cts.odb: $(WAY_RESULTS)/3_place.odb $(WAY_CLOCK_SCRIPTS)
	@echo "building the clock tree of emt_way"
	$(MAKE) $(WAY_FLOW_ARGS) do-cts

# Global routing
# The check at its end stops the flow before detailed routing if the route
# overflows or setup is far from met.
$(WAY_RESULTS)/5_1_grt.odb: $(WAY_RESULTS)/4_cts.odb flow/way/route_check.tcl flow/recover.tcl flow/route_overflow.tcl
	@echo "routing emt_way globally"
	$(MAKE) $(WAY_FLOW_ARGS) do-5_1_grt

# Detailed routing and fill
$(WAY_RESULTS)/5_route.odb: $(WAY_RESULTS)/5_1_grt.odb flow/way/save_route.tcl
	@echo "routing emt_way in detail"
	$(MAKE) $(WAY_FLOW_ARGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final timing, netlist, DEF and GDS
$(WAY_RESULTS)/6_final.def: $(WAY_RESULTS)/5_route.odb flow/way/final_timing.tcl
	@echo "finishing emt_way"
	$(MAKE) $(WAY_FLOW_ARGS) do-finish

$(WAY_RESULTS)/6_final.gds: $(WAY_RESULTS)/6_final.def
	$(MAKE) $(WAY_FLOW_ARGS) do-gds

route-way: $(WAY_RESULTS)/6_final.gds

# Hand-off views
# Each corner's timing view is written in a session of its own, because
# with both corners loaded the fast view takes the slow delays.
WAY_VIEWS := $(WAY_HANDOFF)/emt_way.lef $(WAY_HANDOFF)/emt_way.v $(WAY_HANDOFF)/emt_way.gds \
	$(foreach corner,slow typical fast,$(WAY_HANDOFF)/emt_way_$(corner).lib \
	$(WAY_HANDOFF)/emt_way_$(corner).spef)

views-way: $(WAY_VIEWS)

$(WAY_HANDOFF)/emt_way_%.lib $(WAY_HANDOFF)/emt_way_%.spef: $(WAY_RESULTS)/6_final.def $(WAY_VIEWS_SDC) flow/way/views.tcl
	@mkdir -p $(@D)
	$(call layout_script,flow/way/views.tcl,$(WAY_HANDOFF)/emt_way_$*.log, \
		VIEW_CORNER=$* RESULTS_DIR=$(abspath $(WAY_RESULTS)) VIEWS_DIR=$(abspath $(WAY_HANDOFF)) \
		VIEWS_SDC=$(abspath $(WAY_VIEWS_SDC)) FLOW_HOME=$(FLOW_HOME))

$(WAY_HANDOFF)/emt_way.lef: $(WAY_HANDOFF)/emt_way_slow.lib
	test -s $@

$(WAY_HANDOFF)/emt_way.v: $(WAY_RESULTS)/6_final.def
	@mkdir -p $(@D)
	$(call copy_into_place,$(WAY_RESULTS)/6_final.v,$@)

$(WAY_HANDOFF)/emt_way.gds: $(WAY_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	$(call copy_into_place,$<,$@)

# The top's make file names the partition's views and latency table by
# their absolute paths, so they are tied to the rules here.
$(foreach view,$(WAY_VIEWS),$(eval $(abspath $(view)): $(view)))

# Partition targets
# The latency table is taken from the routed layout with extracted wires at
# both corners, from the views' constraints, which drive the clock pin with
# no cell, and with the transition that the top's arms deliver there at the
# slow and the fast corner (ps). The others read the final DEF and the
# slow-corner Liberty.
WAY_LATENCY := $(WAY_BUILD)/clock_latency.csv
WAY_CLOCK_PIN_TRANSITION := 14 7

latency_table = $(call layout_script,scripts/clock_latency.tcl,$(2).log, \
	LAYOUT_DB=$(abspath $(WAY_RESULTS))/6_final.odb SDC=$(abspath $(1)) \
	CLOCK_PIN_TRANSITION='$(WAY_CLOCK_PIN_TRANSITION)' \
	SPEF_DIR=$(abspath $(WAY_HANDOFF)) LATENCY_TABLE=$(abspath $(2)) FLOW_HOME=$(FLOW_HOME))

# The assumed transition is stamped, so that the table is built again when
# it changes.
$(WAY_BUILD)/clock_latency.inputs: FORCE
	$(call content_stamp,scripts/clock_latency.tcl,$(WAY_CLOCK_PIN_TRANSITION))

$(WAY_LATENCY): $(WAY_HANDOFF)/emt_way_slow.spef $(WAY_HANDOFF)/emt_way_fast.spef $(WAY_VIEWS_SDC) \
		$(WAY_BUILD)/clock_latency.inputs
	$(call latency_table,$(WAY_VIEWS_SDC),$@)
	@tail -1 $@.log

# Latency table against flat timing
# Every port register and memory clock pin of the four copies must arrive
# in flat timing, after its copy's clock pin, within the bound of what the
# table gives. The failing case builds the table as the first top used it,
# with the clock pin driven by a cell.
LATENCY_BOUND := 2.0

latency-check: $(WAY_LATENCY) flat-timing
	$(PYTHON) scripts/check_latency_table.py --table $(WAY_LATENCY) --flat-dir $(FLAT_DIR) --bound $(LATENCY_BOUND)

latency-check-bad: $(WAY_LATENCY) flat-timing
	$(call latency_table,$(WAY_FLOW_SDC),$(WAY_BUILD)/clock_latency_driven.csv)
	@if $(PYTHON) scripts/check_latency_table.py --table $(WAY_BUILD)/clock_latency_driven.csv \
	    --flat-dir $(FLAT_DIR) --bound $(LATENCY_BOUND); then \
	  echo "latency check passed a table with a driven clock pin"; exit 1; \
	else \
	  echo "latency check failed the driven table, as it must"; \
	fi

# Latency table's change with the transition at the clock pin
# The table is built again from 5 ps below to 20 ps above the assumed
# transition at each corner, and the slope of each group's arrival is fitted.
LATENCY_SWEEP := -5 0 10 20
LATENCY_SWEEP_DIR := $(WAY_BUILD)/latency_sweep

latency-sensitivity: $(WAY_LATENCY)
	@mkdir -p $(LATENCY_SWEEP_DIR)
	@tables=; for step in $(LATENCY_SWEEP); do \
	  set -- $(WAY_CLOCK_PIN_TRANSITION); slow=$$(($$1 + step)); fast=$$(($$2 + step)); \
	  echo "latency table at $$slow ps (SS) and $$fast ps (FF)"; \
	  $(MAKE) --no-print-directory latency-sweep-table WAY_CLOCK_PIN_TRANSITION="$$slow $$fast" \
	    SWEEP_TABLE=$(LATENCY_SWEEP_DIR)/table_$${slow}_$${fast}.csv || exit 1; \
	  tables="$$tables --table $$slow,$$fast=$(LATENCY_SWEEP_DIR)/table_$${slow}_$${fast}.csv"; \
	done; \
	$(PYTHON) scripts/latency_sensitivity.py $$tables | tee $(LATENCY_SWEEP_DIR)/sensitivity.txt

latency-sweep-table:
	$(call latency_table,$(WAY_VIEWS_SDC),$(SWEEP_TABLE))

$(abspath $(WAY_LATENCY)): $(WAY_LATENCY)

targets-way: $(WAY_LATENCY)
	$(PYTHON) scripts/check_way_targets.py --latency $(WAY_LATENCY) \
		--def $(WAY_RESULTS)/6_final.def --placed $(WAY_RESULTS)/3_3_place_gp.def \
		--lef-dir $(FLOW_HOME)/platforms/asap7/lef --advance-max $(GRADE_MEMORY_ADVANCE_MAX)

# Scan shift through every chain of the final netlist
WAY_SCAN_BUILD := $(WAY_BUILD)/scan

scan-way: $(WAY_RESULTS)/6_final.def
	$(PYTHON) scripts/scan_flush.py --netlist $(WAY_RESULTS)/6_final.v --top emt_way \
		--chains 4 --work $(WAY_SCAN_BUILD) --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
		--memory-model models/fakeram_256x128.v --simulate '$(SIMULATE)'

# Routed layout picture
route-picture-way: $(WAY_BUILD)/routed.png

$(WAY_BUILD)/routed.png: $(WAY_RESULTS)/6_final.def flow/way/picture.tcl
	LAYOUT_DEF=$(abspath $(WAY_RESULTS)/6_final.def) PICTURE=$(abspath $@) PICTURE_RESOLUTION=0.2 \
		QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_splash -exit flow/way/picture.tcl

# Spare cells and their reach
# The failing case keeps one cluster of the routed partition and drops the
# others from a copy of its DEF.
SPARE_REACH_WAY := 20
spare_report_way = $(PYTHON) scripts/spare_report.py --def $(1) --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	--min-clusters 1 --max-reach $(SPARE_REACH_WAY)

spares-way: $(WAY_RESULTS)/6_final.def
	$(call spare_report_way,$<)

spares-way-case: $(WAY_RESULTS)/6_final.def
	@mkdir -p $(WAY_BUILD)/spares_case
	grep -v -E '^ *- spare_c([1-9][0-9]|0[1-9])_' $< >$(WAY_BUILD)/spares_case/6_final.def
	@if $(call spare_report_way,$(WAY_BUILD)/spares_case/6_final.def); then \
	  echo "spare check passed a partition with one cluster"; exit 1; \
	else \
	  echo "spare check failed the partition with one cluster, as it must"; \
	fi

# Pictures of the spare clusters among the placed cells
spare-pictures: runs/emt_way-spares.png $(abspath runs/emt_slice-spares.png)

runs/emt_way-spares.png: $(WAY_RESULTS)/6_final.def scripts/spare_picture.py
	$(PYTHON) scripts/spare_picture.py --def $< --lef-dir $(FLOW_HOME)/platforms/asap7/lef --width 600 --out $@

# Sign-off of the partition
signoff-way: route-way
	signoff run $(SIGNOFF_WAY_CONFIG) --out $(BUILD)/signoff-way

# Floorplan and scan check
check-way: $(WAY_RESULTS)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(WAY_RESULTS)/3_3_place_gp.def \
		--config $(WAY_CONFIG) --lef-dir $(FLOW_HOME)/platforms/asap7/lef

# Placed design checks
# Unconstrained endpoints, constraints that match nothing, illegal macros and
# supply pins off their nets, on the globally placed partition.
PLACED_SDC ?= $(WAY_SDC)

placed-check-way: $(WAY_RESULTS)/3_place.odb
	FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) PLACED_DEF=$(abspath $(WAY_RESULTS)/3_3_place_gp.def) \
		SDC_FILE=$(PLACED_SDC) REPORT_DIR=$(abspath $(WAY_BUILD)/placed_check) \
		MACRO_LEFS=$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef MACRO_LIBS="$(WAY_MACRO_LIBS)" \
		bash scripts/check_placed.sh

# Power recovery on the placed partition
# The recovery runs on a global route of the placed partition, which CI
# builds. The failing case adds a faulty step after the recovery's own steps
# and must stop with FLW-0966.
RECOVER_CHECK_THREADS ?= 4
RECOVER_CHECK_LOGS := $(WAY_FLOW)/logs/asap7/emt_way/base
recover_check = $(MAKE) --no-print-directory $(WAY_FLOW_ARGS) NUM_CORES=$(RECOVER_CHECK_THREADS) \
	RUN_SCRIPT=$(abspath scripts/recover_check.tcl) RUN_LOG_NAME_STEM=$(1) RECOVER_FAULT_TCL=$(2) run >/dev/null 2>&1

recover-check: $(WAY_RESULTS)/3_place.odb
	@echo "recover check: the recovery on the placed emt_way"
	@$(call recover_check,recover_check,) || { tail -20 $(RECOVER_CHECK_LOGS)/recover_check.log; exit 1; }
	@grep -h '^recover check\|FLW-096[0367]' $(RECOVER_CHECK_LOGS)/recover_check.log
	@grep -q '^recover check: PASS' $(RECOVER_CHECK_LOGS)/recover_check.log

recover-check-bad: $(WAY_RESULTS)/3_place.odb
	@echo "recover check: the recovery on the placed emt_way with a faulty step"
	@log=$(RECOVER_CHECK_LOGS)/recover_check_bad.log; \
	if $(call recover_check,recover_check_bad,$(abspath tests/cases/recover_fault.tcl)); then \
	  echo "the recovery passed a faulty step"; exit 1; \
	elif grep -q '^recover fault:' $$log && grep -q 'ERROR FLW-0966' $$log; then \
	  grep -h '^recover fault\|FLW-0966' $$log; \
	  echo "the recovery stopped the faulty step with FLW-0966, as it must"; \
	else \
	  tail -20 $$log; echo "the recovery check did not run to its end"; exit 1; \
	fi

# Equivalence of the placed netlist with the RTL
equiv-way: $(WAY_RESULTS)/3_place.odb
	$(call equivalence,emt_way,$(WAY_SYNTH)/files.f,$(WAY_RESULTS)/3_place.v,$(WAY_BUILD)/equivalence,$(WAY_SYNTH)/stages)

# Layout picture
picture-way: $(WAY_BUILD)/placed.png

$(WAY_BUILD)/placed.png: $(WAY_RESULTS)/3_place.odb flow/way/picture.tcl
	LAYOUT_DEF=$(abspath $(WAY_RESULTS)/3_place.def) PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_splash -exit flow/way/picture.tcl

clean-way:
	rm -rf $(WAY_BUILD)

# Top level
-include flow/slice/slice.mk

# Metal-only ECOs of both levels
include flow/eco.mk

# Top power and static drop, the project's own stand-in
include scripts/top_ir.mk
include scripts/power_bound.mk
include scripts/grade_trial.mk

# Four-state reset check of the RTL
reset-check:
	SIMULATE='$(SIMULATE)' bash scripts/reset_xcheck.sh $(BUILD)/reset_check

reset-check-bad:
	SIMULATE='$(SIMULATE)' bash scripts/reset_xcheck.sh $(BUILD)/reset_check_bad tests/cases/reset_xcheck_no_reset.patch

# Murphi models, run outside CI
-include murphi/murphi.mk

# Scan shift through all 21 chains of the final top with its partitions
SLICE_SCAN_ARGS = --netlist $(SLICE_RESULTS)/6_final.v --top emt_slice --chains 21 \
	--cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --memory-model models/fakeram_256x128.v \
	--memory-model models/fakeregfile_128x64.v --memory-model models/fakeregfile_64x64.v \
	--extra-netlist $(WAY_RESULTS)/6_final.v --bench slice_scan_tb --simulate '$(SIMULATE)'

SLICE_SCAN_WORK ?= $(BUILD)/scan_slice

scan-slice: finish-slice
	$(PYTHON) scripts/scan_flush.py $(SLICE_SCAN_ARGS) --work $(SLICE_SCAN_WORK)

scan-slice-bad: finish-slice
	! $(PYTHON) scripts/scan_flush.py $(SLICE_SCAN_ARGS) --work $(BUILD)/scan_slice_bad \
		--edit tests/cases/way_scan_broken.sed

# Gate-level bench runs of the routed top, with the partitions as RTL and as
# their routed netlist, and a broken netlist that must fail
gatesim-slice: finish-slice route-way
	FLOW_HOME=$(FLOW_HOME) SIMULATE='$(SIMULATE)' bash scripts/gate_sim.sh $(BUILD)/gate_sim/top \
		$(SLICE_RESULTS)/6_final.v
	FLOW_HOME=$(FLOW_HOME) SIMULATE='$(SIMULATE)' bash scripts/gate_sim.sh $(BUILD)/gate_sim/both \
		$(SLICE_RESULTS)/6_final.v $(WAY_RESULTS)/6_final.v

gatesim-slice-bad: finish-slice
	! FLOW_HOME=$(FLOW_HOME) SIMULATE='$(SIMULATE)' EDIT=tests/cases/gate_sim_stuck_result.sed \
		bash scripts/gate_sim.sh $(BUILD)/gate_sim/bad $(SLICE_RESULTS)/6_final.v

# Hand-off views of both levels
# The partition's views come from views-way. The top's abstract and timing
# views are written like the partition's, one corner a session, from
# constraints without the scan case analysis and the input drivers.
SLICE_HANDOFF := $(BUILD)/handoff/emt_slice
SLICE_VIEWS_SDC := $(BUILD)/emt_slice/constraints/emt_slice.views.sdc

$(SLICE_VIEWS_SDC): constraints/emt_slice.func.sdc
	@mkdir -p $(@D)
	sed -e '/^set_case_analysis 0 \[get_ports scan_en\]$$/d' -e '/^set_driving_cell /d' $< >$@
	@test $$(($$(wc -l <$<) - $$(wc -l <$@))) -eq 2 || { echo "$@: two lines expected to go"; rm $@; exit 1; }

WAY_TIMING_VIEWS := $(foreach corner,slow typical fast,$(WAY_HANDOFF)/emt_way_$(corner).lib)

$(SLICE_WAY_STAMPS)/views.sha256: FORCE | $(WAY_TIMING_VIEWS)
	$(call content_stamp,$(WAY_TIMING_VIEWS))

$(SLICE_HANDOFF)/emt_slice_%.lib: $(SLICE_RESULTS)/6_final.gds $(SLICE_VIEWS_SDC) flow/slice/views.tcl \
		$(SLICE_WAY_STAMPS)/views.sha256
	@mkdir -p $(@D)
	$(call layout_script,flow/slice/views.tcl,$(SLICE_HANDOFF)/emt_slice_$*.log, \
		VIEW_CORNER=$* RESULTS_DIR=$(abspath $(SLICE_RESULTS)) VIEWS_DIR=$(abspath $(SLICE_HANDOFF)) \
		WAY_VIEWS=$(abspath $(WAY_HANDOFF)) VIEWS_SDC=$(abspath $(SLICE_VIEWS_SDC)) FLOW_HOME=$(FLOW_HOME))

# Write the partition's port budgets as plain delays
$(WAY_HANDOFF)/emt_way.budgets.sdc: $(WAY_RESULTS)/6_final.def $(WAY_VIEWS_SDC) flow/way/budgets.tcl
	@mkdir -p $(@D)
	$(call layout_script,flow/way/budgets.tcl,$@.log, \
		RESULTS_DIR=$(abspath $(WAY_RESULTS)) VIEWS_SDC=$(abspath $(WAY_VIEWS_SDC)) \
		BUDGETS_SDC=$(abspath $@) FLOW_HOME=$(FLOW_HOME))

# Write the partition's constraints of each mode with its budgets as plain
# delays, as integration reads them
WAY_HANDOFF_SDC := $(foreach mode,func shift,$(WAY_HANDOFF)/emt_way.$(mode).sdc)

$(WAY_HANDOFF)/emt_way.%.sdc: constraints/emt_way.%.sdc $(WAY_RESULTS)/6_final.def flow/way/budgets.tcl
	@mkdir -p $(@D)
	$(call layout_script,flow/way/budgets.tcl,$@.log, \
		RESULTS_DIR=$(abspath $(WAY_RESULTS)) VIEWS_SDC=$(abspath $<) \
		BUDGETS_SDC=$(abspath $@) FLOW_HOME=$(FLOW_HOME))

# Write the top's constraints of each mode with its budgets as plain delays
# The session reads the slow corner's wires, which the slow view's session
# writes.
SLICE_HANDOFF_SDC := $(foreach mode,func shift,$(SLICE_HANDOFF)/emt_slice.$(mode).sdc)

$(SLICE_HANDOFF)/emt_slice.%.sdc: constraints/emt_slice.%.sdc $(SLICE_HANDOFF)/emt_slice_slow.lib flow/slice/budgets.tcl
	$(call layout_script,flow/slice/budgets.tcl,$@.log, \
		RESULTS_DIR=$(abspath $(SLICE_RESULTS)) WAY_VIEWS=$(abspath $(WAY_HANDOFF)) \
		SLICE_SPEF=$(abspath $(SLICE_HANDOFF))/emt_slice_slow.spef MODE_SDC=$(abspath $<) \
		BUDGETS_SDC=$(abspath $@) FLOW_HOME=$(FLOW_HOME))

# Read each level's hand-off constraints back in the open static timer alone
# Arguments: constraints, mode, log, level. A file passes only if the timer
# reads it without a message, times both checks and the script ends with its
# PASS line.
.PHONY: handoff-sdc-check handoff-sdc-check-bad
STA ?= sta
SLICE_SDC_CHECK := $(BUILD)/emt_slice/handoff_sdc
handoff_sdc_emt_slice = DESIGN=emt_slice NETLIST=$(abspath $(SLICE_RESULTS))/6_final.v \
	SPEF=$(abspath $(SLICE_HANDOFF))/emt_slice_slow.spef \
	MACRO_LIBS="$(foreach m,fakeregfile_128x64 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib) \
	$(abspath $(WAY_HANDOFF))/emt_way_slow.lib"
handoff_sdc_emt_way = DESIGN=emt_way NETLIST=$(abspath $(WAY_RESULTS))/6_final.v \
	SPEF=$(abspath $(WAY_HANDOFF))/emt_way_slow.spef MACRO_LIBS="$(WAY_MACRO_LIBS)"

handoff_sdc_check = env HANDOFF_SDC=$(1) SDC_MODE=$(2) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(handoff_sdc_$(or $(4),emt_slice)) \
	$(STA) -no_init -no_splash -exit scripts/check_handoff_sdc.tcl >$(3) 2>&1; \
	status=$$?; grep -h '^handoff sdc' $(3); \
	[ $$status -eq 0 ] && [ "$$(tail -1 $(3))" = "handoff sdc $(2): PASS" ]

handoff-sdc-check: $(SLICE_HANDOFF_SDC) $(WAY_HANDOFF_SDC) scripts/check_handoff_sdc.tcl
	@mkdir -p $(SLICE_SDC_CHECK)
	@for mode in func shift; do \
	  $(call handoff_sdc_check,$(SLICE_HANDOFF)/emt_slice.$$mode.sdc,$$mode,$(SLICE_SDC_CHECK)/$$mode.log) || exit 1; \
	  $(call handoff_sdc_check,$(WAY_HANDOFF)/emt_way.$$mode.sdc,$$mode,$(SLICE_SDC_CHECK)/way_$$mode.log,emt_way) || exit 1; \
	done

# Show that the check fails on the source constraints, which source the
# sign-off helper, and on written ones whose first reference pin is renamed
handoff-sdc-check-bad: $(SLICE_HANDOFF)/emt_slice.func.sdc scripts/check_handoff_sdc.tcl
	@mkdir -p $(SLICE_SDC_CHECK)/bad
	sed '0,/-reference_pin \[get_pins {/s//&no_such_/' $< >$(SLICE_SDC_CHECK)/bad/renamed_pin.sdc
	@grep -q 'no_such_' $(SLICE_SDC_CHECK)/bad/renamed_pin.sdc || { echo "no reference pin to rename"; exit 1; }
	@for case in constraints/emt_slice.func.sdc $(SLICE_SDC_CHECK)/bad/renamed_pin.sdc; do \
	  if $(call handoff_sdc_check,$$case,func,$(SLICE_SDC_CHECK)/bad/$$(basename $$case .sdc).log); then \
	    echo "the hand-off SDC check passed $$case"; exit 1; \
	  else \
	    echo "the hand-off SDC check failed $$case, as it must"; \
	  fi; \
	done

# The latency table is handed off only once it agrees with flat timing.
# handoff-base writes the views of the top that SLICE_RESULTS names.
handoff-base: views-way $(WAY_HANDOFF)/emt_way.budgets.sdc latency-check finish-slice \
		$(foreach corner,slow typical fast,$(SLICE_HANDOFF)/emt_slice_$(corner).lib) handoff-sdc-check
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_HANDOFF)/emt_slice.gds
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_HANDOFF)/emt_slice.v
	test -s $(SLICE_HANDOFF)/emt_slice.lef
	cp $(WAY_LATENCY) $(WAY_HANDOFF)/emt_way_clock_latency.csv
	@mkdir -p $(BUILD)/handoff/flat/shift
	cp $(FLAT_DIR)/*.rpt $(FLAT_DIR)/*.summary $(FLAT_DIR)/*.csv $(BUILD)/handoff/flat/
	cp $(FLAT_DIR)/shift/*.rpt $(FLAT_DIR)/shift/*.summary $(BUILD)/handoff/flat/shift/
	@ls $(BUILD)/handoff/*

# Picture of the merged top
# The partitions' GDS is merged into the top's, and the memories, whose GDS
# cells are empty, are drawn from their LEF outlines.
merged-picture: runs/emt_slice-merged.png

runs/emt_slice-merged.png: $(SLICE_RESULTS)/6_final.gds scripts/gds_picture.py
	$(PYTHON) scripts/gds_picture.py --gds $< --top emt_slice --out $@ \
		--macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
		--macro-lef $(BUILD)/emt_slice/lef/fakeregfile_128x64.lef \
		--macro-lef $(BUILD)/emt_slice/lef/fakeregfile_64x64.lef

# Every level to GDS, then the sign-off command and the project's checks
# The partition's whole run comes first, because the top's run and the top's
# drop check read it. Every check runs even after one fails, and the target
# fails at the end. SIGNOFF_FLAGS passes --record or --release to both
# sign-off runs. signoff-grade judges the grade that GRADE names; signoff
# builds and judges both grades, each in its own build folder, side by side
# under a parallel make.
SIGNOFF_FLAGS ?=

signoff-grade: route-way views-way finish-slice
	@status=0; \
	signoff run $(SIGNOFF_WAY_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-way || status=1; \
	for check in map-gate-check regs-check targets-way spares-way scan-way check-slice targets-slice spares-slice latency-check scan-slice gatesim-slice ir-slice reset-check; do \
		$(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	signoff run $(SIGNOFF_SLICE_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-slice || status=1; \
	exit $$status

.PHONY: signoff-grade signoff-1200 signoff-1300
signoff: signoff-1200 signoff-1300

signoff-1200 signoff-1300: signoff-%:
	+$(MAKE) --no-print-directory GRADE=$* BUILD=$(GRADE_BUILD_$*) signoff-grade

# Checks of every landing
ci:
	bash scripts/ci.sh


# Hand-off of both grades
# Each grade's views go to the handoff folder of its own build folder.
.PHONY: handoff-grade handoff-1200 handoff-1300
handoff: handoff-1200 handoff-1300

handoff-1200 handoff-1300: handoff-%:
	+$(MAKE) --no-print-directory GRADE=$* BUILD=$(GRADE_BUILD_$*) handoff-grade

handoff-grade: handoff-base
	@echo "handoff: the $(GRADE) grade's levels from $(SLICE_RESULTS) and $(WAY_RESULTS)"

# The queue-drained bit's rules at the core registers
# A clear in the cycle of a set cannot be made from the ports, because the
# sequencer runs register commands and replays one at a time, so this bench
# drives the register block alone. The bad case makes the clear win.
.PHONY: regs-check regs-check-bad
REGS_WORK = $(BUILD)/regs_check
REGS_FILES = models/ICGx1_ASAP7_75t_R.v rtl/common/emt_clock_gate.sv

regs_run = mkdir -p $(1) && printf '%s\n' $(REGS_FILES) $(2) tests/core_regs/irq_drained_regs_tb.sv >$(1)/files.f && \
	{ $(SIMULATE) $(1)/files.f --top irq_drained_regs_tb >$(1)/run.log 2>&1 || true; } && \
	grep -h 'irq drained\|ERROR\|CHECK' $(1)/run.log && grep -q '^IRQ DRAINED CHECK PASS' $(1)/run.log

regs-check:
	@$(call regs_run,$(REGS_WORK)/good,rtl/slice/emt_core_regs.sv)

regs-check-bad:
	@mkdir -p $(REGS_WORK)/bad
	sed 's/irq_status <= (irq_status & ~irq_clear) | irq_set;/irq_status <= (irq_status | irq_set) \& ~irq_clear;/' \
	  rtl/slice/emt_core_regs.sv >$(REGS_WORK)/bad/emt_core_regs.sv
	@! cmp -s rtl/slice/emt_core_regs.sv $(REGS_WORK)/bad/emt_core_regs.sv || { echo "the clear was not made to win"; exit 1; }
	@if ( $(call regs_run,$(REGS_WORK)/bad,$(REGS_WORK)/bad/emt_core_regs.sv) ); then \
	  echo "the register check passed a clear that wins"; exit 1; \
	else \
	  echo "the register check failed a clear that wins, as it must"; \
	fi

# Read clear of the register port in a core reset
# The bench drops core_rst_n at every 50 ps offset across a reg_clk period
# and at four core_clk phases, and the held read data must clear no sooner
# than 0.3 ns after the third reg_clk edge of the reset. It runs at the core
# period of each grade, whatever GRADE is. The bad case puts back the
# sixteen-edge clear, which is 0.47 ns early at 769 ps, and must fail on the
# margins rather than stop early.
.PHONY: reset-clear-check reset-clear-check-bad
RESET_CLEAR_WORK = $(BUILD)/reset_clear_check
RESET_CLEAR_FILES = models/ICGx1_ASAP7_75t_R.v models/fakeregfile_64x64.v \
	rtl/common/emt_clock_gate.sv rtl/common/emt_sync.sv rtl/common/emt_reset_sync.sv \
	rtl/mem/emt_cmd_ram.sv rtl/slice/emt_hold_timer.sv rtl/slice/emt_cmd_fifo.sv \
	rtl/slice/emt_read_return.sv rtl/slice/emt_reg_front.sv rtl/slice/emt_irq_sync.sv

# Arguments: work folder, register port source, core period in ps
reset_clear_run = mkdir -p $(1) && printf '%s\n' $(RESET_CLEAR_FILES) $(2) tests/reset/read_clear_tb.sv >$(1)/files.f && \
	echo "reset clear check: core_clk $(3) ps, $(2)" && \
	{ $(SIMULATE) $(1)/files.f --top read_clear_tb +core_period_ps=$(3) >$(1)/run.log 2>&1 || true; } && \
	{ grep -h 'reset clear\|ERROR\|CHECK' $(1)/run.log | head -40; grep -q '^RESET CLEAR CHECK PASS' $(1)/run.log; }

reset-clear-check:
	@$(call reset_clear_run,$(RESET_CLEAR_WORK)/good_769,rtl/slice/emt_reg_port.sv,769)
	@$(call reset_clear_run,$(RESET_CLEAR_WORK)/good_833,rtl/slice/emt_reg_port.sv,833)

reset-clear-check-bad:
	@mkdir -p $(RESET_CLEAR_WORK)/bad_769
	sed 's/EDGES(18)) u_read_clear/EDGES(16)) u_read_clear/' \
	  rtl/slice/emt_reg_port.sv >$(RESET_CLEAR_WORK)/bad_769/emt_reg_port.sv
	@! cmp -s rtl/slice/emt_reg_port.sv $(RESET_CLEAR_WORK)/bad_769/emt_reg_port.sv || { echo "the read clear was not set back to 16 edges"; exit 1; }
	@if ( $(call reset_clear_run,$(RESET_CLEAR_WORK)/bad_769,$(RESET_CLEAR_WORK)/bad_769/emt_reg_port.sv,769) ); then \
	  echo "the reset clear check passed EDGES 16 at 769 ps"; exit 1; \
	elif grep -q '^RESET CLEAR CHECK FAIL ([0-9]* errors in 320 resets)' $(RESET_CLEAR_WORK)/bad_769/run.log; then \
	  echo "the reset clear check failed EDGES 16 at 769 ps, as it must"; \
	else \
	  echo "the reset clear check did not run to its end"; exit 1; \
	fi

# Clock gates of the partition's maps
# Every bank of the hit and fence maps sits behind a clock gate. A gate
# clocked on the inverted clock makes its bank load half a cycle early,
# which the top's ports cannot show, so this bench drives both maps alone:
# each gated clock must rise only with a rising edge of the clock, each gate
# must take its enable while the clock is low, and the banks must follow the
# maps' rules after every edge. The bad case clocks the hit map's gates on
# the inverted clock.
MAP_GATE_WORK = $(BUILD)/map_gate_check
MAP_GATE_FILES = models/ICGx1_ASAP7_75t_R.v rtl/common/emt_clock_gate.sv rtl/way/emt_way_fence_map.sv

map_gate_run = mkdir -p $(1) && printf '%s\n' $(MAP_GATE_FILES) $(2) tests/clock_gate/map_gate_tb.sv >$(1)/files.f && \
	{ $(SIMULATE) $(1)/files.f --top map_gate_tb >$(1)/run.log 2>&1 || true; } && \
	{ grep -h 'map gate\|ERROR\|CHECK' $(1)/run.log | head -20; grep -q '^MAP GATE CHECK PASS' $(1)/run.log; }

.PHONY: map-gate-check map-gate-check-bad
map-gate-check:
	@$(call map_gate_run,$(MAP_GATE_WORK)/good,rtl/way/emt_way_hit_map.sv)

map-gate-check-bad:
	@mkdir -p $(MAP_GATE_WORK)/bad
	sed 's/^\(      \.clk *\)(clk),$$/\1(!clk),/' rtl/way/emt_way_hit_map.sv >$(MAP_GATE_WORK)/bad/emt_way_hit_map.sv
	@! cmp -s rtl/way/emt_way_hit_map.sv $(MAP_GATE_WORK)/bad/emt_way_hit_map.sv || { echo "the gate's clock was not inverted"; exit 1; }
	@if ( $(call map_gate_run,$(MAP_GATE_WORK)/bad,$(MAP_GATE_WORK)/bad/emt_way_hit_map.sv) ); then \
	  echo "the map gate check passed a gate on the inverted clock"; exit 1; \
	else \
	  echo "the map gate check failed a gate on the inverted clock, as it must"; \
	fi

# Clock root area of the top
# The case places four partition outlines where the top has them, reserves
# the root's area and fixes the trunk cells in their slots, and the flow's
# own check after the tree must pass it. The bad cases leave one delay
# buffer placed but not fixed, which the legalizer could move, move the
# branch buffer out of the area, and put another buffer in the area.
.PHONY: root-area-check root-area-check-bad
ROOT_AREA_WORK = $(BUILD)/root_area_check
root_area_run = mkdir -p $(ROOT_AREA_WORK) && \
	$(call layout_script,tests/root_area/root_area_case.tcl,$(ROOT_AREA_WORK)/$(1).log, \
	  ROOT_AREA_TCL=$(abspath flow/slice/root_area.tcl) ROOT_AREA_CASE_DIR=$(abspath tests/root_area) ROOT_AREA_FAULT=$(1))

root-area-check: LAYOUT_THREADS = 1
root-area-check:
	@$(call root_area_run,none)
	@grep -h 'FLW-10\|ROOT AREA' $(ROOT_AREA_WORK)/none.log
	@grep -q '^ROOT AREA CASE PASS' $(ROOT_AREA_WORK)/none.log

root-area-check-bad: LAYOUT_THREADS = 1
root-area-check-bad:
	@for fault in placed outside intruder; do \
	  if ( $(call root_area_run,$$fault) ) >/dev/null 2>&1; then \
	    echo "the root area check passed the $$fault case"; exit 1; \
	  elif grep -q 'ERROR FLW-1023' $(ROOT_AREA_WORK)/$$fault.log && grep -q "root area case: fault $$fault" $(ROOT_AREA_WORK)/$$fault.log; then \
	    grep -h 'FLW-1023' $(ROOT_AREA_WORK)/$$fault.log; \
	    echo "the root area check failed the $$fault case, as it must"; \
	  else \
	    tail -5 $(ROOT_AREA_WORK)/$$fault.log; echo "the $$fault case did not reach its check"; exit 1; \
	  fi; \
	done
