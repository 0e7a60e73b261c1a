# Power-recovery bound and the partition copies' own power

.PHONY: power-bound-way power-bound-slice power-bound-way-bad power-copies

# Inputs of both levels
# The defaults are this build's. Point them at another build's folders to
# judge it, for example POWER_WAY_RESULTS, POWER_WAY_SIGNOFF and
# POWER_SLICE_SIGNOFF at a release build.
POWER_WORK ?= $(BUILD)/power_bound
POWER_WAY_RESULTS ?= $(WAY_RESULTS)
POWER_SLICE_RESULTS ?= $(SLICE_RESULTS)
POWER_WAY_VIEWS ?= $(WAY_HANDOFF)
POWER_WAY_SIGNOFF ?= $(BUILD)/signoff-way
POWER_SLICE_SIGNOFF ?= $(BUILD)/signoff-slice
POWER_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_REGFILE_LIBS := $(foreach m,fakeregfile_128x64 fakeregfile_64x64,$(POWER_LIB_DIR)/$(m).lib)

power-bound-way power-bound-slice power-bound-way-bad: LAYOUT_THREADS = 4
$(POWER_WORK)/way/%.tsv $(POWER_WORK)/slice/%.tsv: LAYOUT_THREADS = 4

# Cell slack and roles of a level at one corner
# Arguments: level, corner, results folder, constraints, macro views. Both
# levels are timed on the layout's constraints, with scan_en free, so that
# the scan links keep the slack that their hold buffers give them.
power_slack = $(call layout_script,scripts/power_bound.tcl,$(POWER_WORK)/$(1)/$(2).log, \
	BOUND_CORNER=$(2) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYOUT_DB=$(abspath $(3))/6_final.odb \
	LEVEL_SPEF=$(abspath $(3))/6_final.spef LEVEL_SDC=$(abspath $(4)) MACRO_LIBS="$(5)" \
	BOUND_TSV=$(abspath $(POWER_WORK))/$(1)/$(2).tsv)

$(POWER_WORK)/way/%.tsv: $(POWER_WAY_RESULTS)/6_final.odb $(POWER_WAY_RESULTS)/6_final.spef $(WAY_FLOW_SDC) \
		scripts/power_bound.tcl
	@mkdir -p $(@D)
	$(call power_slack,way,$*,$(POWER_WAY_RESULTS),$(WAY_FLOW_SDC),$(WAY_MACRO_LIBS))
	@grep -h '^power bound' $(@D)/$*.log

$(POWER_WORK)/slice/%.tsv: $(POWER_SLICE_RESULTS)/6_final.odb $(POWER_SLICE_RESULTS)/6_final.spef $(SLICE_FLOW_SDC) \
		$(POWER_WAY_VIEWS)/emt_way_slow.lib $(POWER_WAY_VIEWS)/emt_way_fast.lib scripts/power_bound.tcl
	@mkdir -p $(@D)
	$(call power_slack,slice,$*,$(POWER_SLICE_RESULTS),$(SLICE_FLOW_SDC), \
		$(POWER_REGFILE_LIBS) $(abspath $(POWER_WAY_VIEWS))/emt_way_$*.lib)
	@grep -h '^power bound' $(@D)/$*.log

# Bound tables of a level
# Arguments: level, slow table, fast table, sign-off folder, more options.
power_bound = $(PYTHON) scripts/power_bound.py --level $(1) --setup $(2) --hold $(3) \
	--signoff $(4) --lib-dir $(POWER_LIB_DIR) $(5)

power-bound-way: $(POWER_WORK)/way/slow.tsv $(POWER_WORK)/way/fast.tsv
	$(call power_bound,way,$(POWER_WORK)/way/slow.tsv,$(POWER_WORK)/way/fast.tsv,$(POWER_WAY_SIGNOFF)) \
		>$(POWER_WORK)/way/bound.rst
	@echo "power bound: tables of emt_way in $(POWER_WORK)/way/bound.rst"

power-bound-slice: $(POWER_WORK)/slice/slow.tsv $(POWER_WORK)/slice/fast.tsv
	$(call power_bound,slice,$(POWER_WORK)/slice/slow.tsv,$(POWER_WORK)/slice/fast.tsv,$(POWER_SLICE_SIGNOFF), \
		--way-signoff $(POWER_WAY_SIGNOFF)) >$(POWER_WORK)/slice/bound.rst
	@echo "power bound: tables of emt_slice in $(POWER_WORK)/slice/bound.rst"

# Show that the bound fails on a slack table cut off in mid-line
power-bound-way-bad: $(POWER_WORK)/way/slow.tsv $(POWER_WORK)/way/fast.tsv
	@mkdir -p $(POWER_WORK)/way-bad
	head -c $$(($$(stat -c %s $<) / 2)) $< >$(POWER_WORK)/way-bad/slow.tsv
	@if $(call power_bound,way,$(POWER_WORK)/way-bad/slow.tsv,$(POWER_WORK)/way/fast.tsv,$(POWER_WAY_SIGNOFF)) \
	    >$(POWER_WORK)/way-bad/bound.rst; then \
	  echo "power bound passed a truncated slack table"; exit 1; \
	else \
	  echo "power bound failed the truncated slack table, as it must"; \
	fi

# Each partition copy's power from its own activity
# The workload runs once with the partitions as their routed netlist, and the
# dump spans the whole run inside each copy, as the sign-off counts the
# partition's activity. Each copy then takes a session of its own, on one
# thread, so that four can run side by side.
POWER_COPIES := $(POWER_WORK)/copies
POWER_COPIES_VCD := $(POWER_COPIES)/gate_sim/workload.vcd
POWER_COPY_NAMES := u_way0 u_way1 u_way2 u_way3

$(POWER_COPIES_VCD): $(POWER_SLICE_RESULTS)/6_final.v $(POWER_WAY_RESULTS)/6_final.v scripts/workload_activity_tb.sv \
		scripts/gate_sim.sh design.json
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) SIMULATE='$(SIMULATE)' ACTIVITY=$@ ACTIVITY_ARGS='+activity_copies +activity_whole' \
		bash scripts/gate_sim.sh $(@D) $(POWER_SLICE_RESULTS)/6_final.v $(POWER_WAY_RESULTS)/6_final.v

$(POWER_COPIES)/%.tsv: LAYOUT_THREADS = 1
$(POWER_COPIES)/%.tsv: $(POWER_COPIES_VCD) $(POWER_WAY_RESULTS)/6_final.spef scripts/power_copies.tcl
	$(call layout_script,scripts/power_copies.tcl,$(POWER_COPIES)/$*.log, \
		COPY=$* PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 WAY_NETLIST=$(abspath $(POWER_WAY_RESULTS))/6_final.v \
		WAY_SPEF=$(abspath $(POWER_WAY_RESULTS))/6_final.spef WAY_SDC=$(abspath $(WAY_SDC)) \
		ACTIVITY_VCD=$(abspath $(POWER_COPIES_VCD)) ACTIVITY_SCOPE=workload_activity_tb/bench/dut \
		REPORT_DIR=$(abspath $(POWER_COPIES)))
	@grep -h '^power copies' $(POWER_COPIES)/$*.log

power-copies: $(foreach copy,$(POWER_COPY_NAMES),$(POWER_COPIES)/$(copy).tsv)
	$(PYTHON) scripts/power_copies.py --copies $(POWER_COPIES) --way-signoff $(POWER_WAY_SIGNOFF) \
		--slice-signoff $(POWER_SLICE_SIGNOFF) >$(POWER_COPIES)/copies.rst
	@echo "power copies: table in $(POWER_COPIES)/copies.rst"
