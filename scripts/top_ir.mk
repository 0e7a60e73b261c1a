# Top power and static IR drop

.PHONY: ir-slice ir-slice-bad ir-slice-report-case

TOP_IR ?= $(BUILD)/top_ir
TOP_IR_CONFIG ?= signoff/emt_slice.common.toml
TOP_IR_VCD := $(TOP_IR)/gate_sim/workload.vcd
TOP_IR_REGFILES := $(foreach m,fakeregfile_128x64 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

# The partition's power and drop come from its own sign-off run, and the
# register files take the specification's figure at the grade's clock.
TOP_IR_WAY_REPORT ?= $(BUILD)/signoff-way/report.json
TOP_IR_REGFILE_MW := $(GRADE_REGFILE_MW)

# Workload activity
# The workload run alone, on the routed top with the partitions as RTL,
# dumps 4,096 core cycles of steady lookups.
$(TOP_IR_VCD): $(SLICE_RESULTS)/6_final.def scripts/workload_activity_tb.sv scripts/gate_sim.sh design.json
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) SIMULATE='$(SIMULATE)' ACTIVITY=$@ \
		bash scripts/gate_sim.sh $(TOP_IR)/gate_sim $(SLICE_RESULTS)/6_final.v

# Power views, feed points, analysis and judgement
# Arguments: work folder, more options of the preparation.
top_ir_prepare = $(PYTHON) scripts/top_ir.py prepare --work $(1) \
	--way-lib $(WAY_HANDOFF)/emt_way_typical.lib --way-report $(TOP_IR_WAY_REPORT) \
	$(foreach lib,$(TOP_IR_REGFILES),--regfile-lib $(lib)) --regfile-mw $(TOP_IR_REGFILE_MW) \
	--activity $(TOP_IR_VCD) --run-log $(TOP_IR)/gate_sim/run1.log --config $(TOP_IR_CONFIG) $(2)
top_ir_settings = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 REPORT_DIR=$(abspath $(1)) SUPPLY_VOLTS=0.7 \
	LAYOUT_DB=$(abspath $(SLICE_RESULTS))/6_final.odb TOP_SPEF=$(abspath $(SLICE_RESULTS))/6_final.spef \
	TOP_SDC=$(abspath constraints/emt_slice.func.sdc) LAYER_RC=$(abspath flow/slice/final_layer_rc.tcl) \
	MACRO_LIBS="$(foreach m,emt_way fakeregfile_128x64 fakeregfile_64x64,$(abspath $(1))/$(m)_power.lib)" \
	ACTIVITY_VCD=$(abspath $(1))/window.vcd ACTIVITY_SCOPE=workload_activity_tb/bench/dut \
	SOURCES_DIR=$(abspath $(1))
top_ir_judge = $(PYTHON) scripts/top_ir.py judge --work $(1) --way-report $(TOP_IR_WAY_REPORT)

TOP_IR_INPUTS = $(TOP_IR_VCD) $(WAY_HANDOFF)/emt_way_typical.lib $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef

ir-slice ir-slice-bad: LAYOUT_THREADS = 4

ir-slice: $(TOP_IR_INPUTS)
	$(call top_ir_prepare,$(TOP_IR)/run)
	@echo "top ir: analysing, log in $(TOP_IR)/run/top_power.log"
	$(call layout_script,scripts/top_power.tcl,$(TOP_IR)/run/top_power.log,$(call top_ir_settings,$(TOP_IR)/run))
	$(call top_ir_judge,$(TOP_IR)/run)

# Show that the check fails on a grid fed at one point a rail
ir-slice-bad: $(TOP_IR_INPUTS)
	$(call top_ir_prepare,$(TOP_IR)/bad,--feed-points 1)
	@if env $(call top_ir_settings,$(TOP_IR)/bad) $(LAYOUT) scripts/top_power.tcl >$(TOP_IR)/bad/top_power.log 2>&1 \
	    && $(call top_ir_judge,$(TOP_IR)/bad); then \
	  echo "top ir passed a grid fed at one point a rail"; exit 1; \
	else \
	  grep -h -e '^FAIL' -e '^feed point' $(TOP_IR)/bad/top_power.log || true; \
	  echo "top ir failed the grid fed at one point a rail, as it must"; \
	fi

# Show that the check fails without the partition's drop
# The case copies the partition's report without its drop figure.
TOP_IR_REPORT_CASE := $(TOP_IR)/report-case/report.json

ir-slice-report-case: $(TOP_IR_WAY_REPORT)
	@mkdir -p $(dir $(TOP_IR_REPORT_CASE))
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["ir_drop_pct"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $< $(TOP_IR_REPORT_CASE)
	@if $(PYTHON) scripts/top_ir.py judge --work $(TOP_IR)/run --way-report $(TOP_IR_REPORT_CASE); then \
	  echo "top ir passed without the partition's drop"; exit 1; \
	else \
	  echo "top ir failed without the partition's drop, as it must"; \
	fi
