# Power-recovery bound and the partition copies' own power

.PHONY: power-bound-way power-bound-slice power-bound-way-bad power-copies power-grade power-grade-bad power-top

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

# The memories' added power follows the grade, so it is read from the
# grade's locked limits of both levels.
POWER_LIMITS ?= $(SIGNOFF_WAY_CONFIG:.toml=.limits.toml) $(SIGNOFF_SLICE_CONFIG:.toml=.limits.toml)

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
	--signoff $(4) --lib-dir $(POWER_LIB_DIR) $(addprefix --limits ,$(POWER_LIMITS)) $(5)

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
		--slice-signoff $(POWER_SLICE_SIGNOFF) $(addprefix --limits ,$(POWER_LIMITS)) >$(POWER_COPIES)/copies.rst
	@echo "power copies: table in $(POWER_COPIES)/copies.rst"

# The top's own power from its own activity
# The workload runs once with the partitions as RTL, and the dump holds the
# top's nets over the whole run. Its session reads the partition's typical
# view for the blocks and leaves them out of the sum.
POWER_TOP := $(POWER_WORK)/top
POWER_TOP_VCD := $(POWER_TOP)/gate_sim/workload.vcd

$(POWER_TOP_VCD): $(POWER_SLICE_RESULTS)/6_final.v scripts/workload_activity_tb.sv scripts/gate_sim.sh design.json
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) SIMULATE='$(SIMULATE)' ACTIVITY=$@ ACTIVITY_ARGS='+activity_whole' \
		bash scripts/gate_sim.sh $(@D) $(POWER_SLICE_RESULTS)/6_final.v

$(POWER_TOP)/power.tsv: LAYOUT_THREADS = 4
$(POWER_TOP)/power.tsv: $(POWER_TOP_VCD) $(POWER_SLICE_RESULTS)/6_final.odb $(POWER_SLICE_RESULTS)/6_final.spef \
		$(POWER_WAY_VIEWS)/emt_way_typical.lib scripts/power_top.tcl
	$(call layout_script,scripts/power_top.tcl,$(POWER_TOP)/power.log, \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYOUT_DB=$(abspath $(POWER_SLICE_RESULTS))/6_final.odb \
		TOP_SPEF=$(abspath $(POWER_SLICE_RESULTS))/6_final.spef TOP_SDC=$(abspath $(SLICE_SDC)) \
		MACRO_LIBS="$(POWER_REGFILE_LIBS) $(abspath $(POWER_WAY_VIEWS))/emt_way_typical.lib" \
		ACTIVITY_VCD=$(abspath $(POWER_TOP_VCD)) ACTIVITY_SCOPE=workload_activity_tb/bench/dut \
		POWER_TSV=$(abspath $@))
	@grep -h '^power top' $(POWER_TOP)/power.log

power-top: $(POWER_TOP)/power.tsv

# This grade's power against the 1.2 GHz grade's, level by level
# The base grade's slack tables come from power-bound-way and
# power-bound-slice run on that grade, with POWER_WORK at POWER_BASE_WORK.
POWER_BASE_MHZ := 1200
POWER_BASE_WORK ?= $(GRADE_BUILD_1200)/power_bound
POWER_BASE_WAY_SIGNOFF ?= $(GRADE_BUILD_1200)/signoff-way
POWER_BASE_SLICE_SIGNOFF ?= $(GRADE_BUILD_1200)/signoff-slice
POWER_BASE_LIMITS ?= signoff/emt_way.limits.toml signoff/emt_slice.limits.toml

# Comparison of the two grades
# Argument: the limits files that give the grade's memory figures.
power_grade = $(PYTHON) scripts/power_grade.py --lib-dir $(POWER_LIB_DIR) \
	--base-mhz $(POWER_BASE_MHZ) --base-way-setup $(POWER_BASE_WORK)/way/slow.tsv \
	--base-slice-setup $(POWER_BASE_WORK)/slice/slow.tsv --base-way-signoff $(POWER_BASE_WAY_SIGNOFF) \
	--base-slice-signoff $(POWER_BASE_SLICE_SIGNOFF) $(addprefix --base-limits ,$(POWER_BASE_LIMITS)) \
	--grade-mhz $(GRADE) --grade-way-setup $(POWER_WORK)/way/slow.tsv \
	--grade-slice-setup $(POWER_WORK)/slice/slow.tsv --grade-way-signoff $(POWER_WAY_SIGNOFF) \
	--grade-slice-signoff $(POWER_SLICE_SIGNOFF) $(addprefix --grade-limits ,$(1))

power-grade: $(POWER_WORK)/way/slow.tsv $(POWER_WORK)/slice/slow.tsv \
		$(POWER_BASE_WORK)/way/slow.tsv $(POWER_BASE_WORK)/slice/slow.tsv scripts/power_grade.py
	$(call power_grade,$(POWER_LIMITS)) >$(POWER_WORK)/grade.rst
	@echo "power grade: tables in $(POWER_WORK)/grade.rst"

# Show that the comparison fails when the grade's memories take the base's figures
power-grade-bad: $(POWER_WORK)/way/slow.tsv $(POWER_WORK)/slice/slow.tsv \
		$(POWER_BASE_WORK)/way/slow.tsv $(POWER_BASE_WORK)/slice/slow.tsv scripts/power_grade.py
	@if $(call power_grade,$(POWER_BASE_LIMITS)) >$(POWER_WORK)/grade-bad.rst; then \
	  echo "power grade passed the grade with the base grade's memory figures"; exit 1; \
	else \
	  echo "power grade failed the grade with the base grade's memory figures, as it must"; \
	fi
