# Metal-only ECO stages

.PHONY: eco-way eco-slice eco-synth-way eco-synth-slice eco-refuse-case eco-abstract-case \
	base-release base-release-case base-compare

# One ECO
# ECO names the file of edits, NAME the build under build/eco/, and BASE the
# folder of the base release's routed results. WAY_ECO names the partition
# ECO whose views the top takes, if any.
ECO ?=
NAME ?= $(basename $(notdir $(ECO)))
ECO_DIR = $(BUILD)/eco/$(NAME)
ECO_THREADS ?= 4
WAY_ECO ?=

# A spare pin joins a net only within this distance of another of its pins
# (um), twice the cluster pitch
ECO_REACH := 30

eco_check = @test -n "$(ECO)" -a -f "$(ECO)" || { echo "ECO=file of edits is needed"; exit 1; }

# Take out the base's database and constraints for the stage
define eco_base
	@mkdir -p $(2)
	test -f $(1)/6_final.odb -a -f $(1)/6_final.sdc
	cp $(1)/6_final.odb $(2)/6_eco_base.odb
	cp $(1)/6_final.sdc $(2)/6_eco_base.sdc
	cp $(1)/6_final.sdc $(2)/6_1_fill.sdc
	cp $(1)/6_final.sdc $(2)/6_final.sdc
endef

eco_settings = ECO_FILE=$(abspath $(ECO)) ECO_REACH=$(ECO_REACH) ECO_CLOCK_NETS='$(1)' ECO_CLOCK_GATES='ICG*' \
	RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_eco

# Partition
ECO_WAY_BASE = $(if $(BASE),$(BASE),$(WAY_RESULTS))
ECO_WAY_BASE_VIEWS ?= $(WAY_HANDOFF)
ECO_WAY_FLOW = $(ECO_DIR)/emt_way
ECO_WAY_RESULTS = $(ECO_WAY_FLOW)/results/asap7/emt_way/$(NAME)
ECO_WAY_HANDOFF = $(ECO_DIR)/handoff/emt_way
ECO_WAY_ARGS = $(WAY_FLOW_ARGS) WORK_HOME=$(abspath $(ECO_WAY_FLOW)) FLOW_VARIANT=$(NAME) NUM_CORES=$(ECO_THREADS)

# The abstract must equal the base's apart from dates, because the top's
# routing rests on it.
same_abstract = undated() { test -s $$1 && sed '/[Dd]ate\|[0-9]\{4\}-[0-9][0-9]-[0-9][0-9]/d' $$1; }; \
	if cmp -s <(undated $(1)) <(undated $(2)); then echo "the abstract $(2) equals the base's"; \
	else echo "the abstract $(2) differs from $(1)"; exit 1; fi

eco-way: LAYOUT_THREADS = $(ECO_THREADS)
eco-way: $(WAY_VIEWS_SDC)
	$(eco_check)
	@echo "applying $(ECO) to emt_way from $(ECO_WAY_BASE)"
	$(call eco_base,$(ECO_WAY_BASE),$(ECO_WAY_RESULTS))
	$(MAKE) $(ECO_WAY_ARGS) $(call eco_settings,clknet_leaf_*) run
	$(MAKE) $(ECO_WAY_ARGS) do-6_report do-gds
	@mkdir -p $(ECO_WAY_HANDOFF)
	@for corner in slow typical fast; do \
	  echo "writing the $$corner view of emt_way"; \
	  $(call layout_script,flow/way/views.tcl,$(ECO_WAY_HANDOFF)/emt_way_$$corner.log, \
	    VIEW_CORNER=$$corner RESULTS_DIR=$(abspath $(ECO_WAY_RESULTS)) VIEWS_DIR=$(abspath $(ECO_WAY_HANDOFF)) \
	    VIEWS_SDC=$(abspath $(WAY_VIEWS_SDC)) FLOW_HOME=$(FLOW_HOME)); \
	done
	$(call copy_into_place,$(ECO_WAY_RESULTS)/6_final.v,$(ECO_WAY_HANDOFF)/emt_way.v)
	$(call copy_into_place,$(ECO_WAY_RESULTS)/6_final.gds,$(ECO_WAY_HANDOFF)/emt_way.gds)
	@$(call same_abstract,$(ECO_WAY_BASE_VIEWS)/emt_way.lef,$(ECO_WAY_HANDOFF)/emt_way.lef)
	@cat $(ECO_WAY_FLOW)/reports/asap7/emt_way/$(NAME)/6_eco.txt
	@head -2 $(ECO_WAY_FLOW)/reports/asap7/emt_way/$(NAME)/6_way_final.rpt

# Top
# The top takes the partition views of WAY_ECO, or those of the base, and
# its GDS is merged again with them.
ECO_SLICE_BASE = $(if $(BASE),$(BASE),$(SLICE_RESULTS))
ECO_SLICE_FLOW = $(ECO_DIR)/emt_slice
ECO_SLICE_RESULTS = $(ECO_SLICE_FLOW)/results/asap7/emt_slice/$(NAME)
ECO_SLICE_WAY_VIEWS = $(abspath $(if $(WAY_ECO),$(BUILD)/eco/$(WAY_ECO)/handoff/emt_way,$(WAY_HANDOFF)))
ECO_SLICE_ARGS = $(SLICE_ORFS) WORK_HOME=$(abspath $(ECO_SLICE_FLOW)) FLOW_VARIANT=$(NAME) \
	SLICE_WAY_VIEWS=$(ECO_SLICE_WAY_VIEWS) SLICE_WAY_LEF=$(ECO_SLICE_WAY_VIEWS)/emt_way.lef NUM_CORES=$(ECO_THREADS)

# The top's spare flops take leaf nets of its own branch, of the register
# clock or of a clock gate's tree, never the trunk or the arms to the
# partitions.
ECO_SLICE_CLOCK_NETS := clknet_leaf_*

eco-slice:
	$(eco_check)
	@echo "applying $(ECO) to emt_slice from $(ECO_SLICE_BASE) with the partition views of $(ECO_SLICE_WAY_VIEWS)"
	$(call eco_base,$(ECO_SLICE_BASE),$(ECO_SLICE_RESULTS))
	$(ECO_SLICE_ARGS) $(call eco_settings,$(ECO_SLICE_CLOCK_NETS)) run
	$(ECO_SLICE_ARGS) do-6_report do-gds
	@cat $(ECO_SLICE_FLOW)/reports/asap7/emt_slice/$(NAME)/6_eco.txt
	@head -2 $(ECO_SLICE_FLOW)/reports/asap7/emt_slice/$(NAME)/6_slice_final.rpt

# Synthesis of the changed RTL
# The netlist that the equivalence check of an ECO compares with is the RTL
# of the change, synthesized as the level is, from the patched copy.
ECO_SLICE_RTL = $(patsubst $(SLICE_ROOT)/rtl/%,$(abspath $(ECO_SRC))/rtl/%,$(SLICE_RTL))
ECO_WAY_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(WAY_RTL))

eco-synth-way eco-synth-slice: SYNTH_THREADS = $(ECO_THREADS)
eco-synth-way: $(ECO_DESIGN)
	@mkdir -p $(ECO_DIR)/synth
	@printf '%s\n' $(ECO_WAY_RTL) >$(ECO_DIR)/synth/files.f
	$(call synthesize,emt_way,$(ECO_DIR)/synth/files.f,$(WAY_SDC),$(ECO_DIR)/synth,,$(WAY_MACRO_LIBS))

eco-synth-slice: $(ECO_DESIGN)
	@mkdir -p $(ECO_DIR)/synth
	@printf '%s\n' $(ECO_SLICE_RTL) >$(ECO_DIR)/synth/files.f
	$(call synthesize,emt_slice,$(ECO_DIR)/synth/files.f,$(SLICE_SDC),$(ECO_DIR)/synth,emt_way,$(SLICE_MACRO_LIBS))

# Show the stage refusing a bad ECO
# The file takes a cell that is no spare, one that does not exist, a spare
# twice, and joins a spare to a net beyond its reach. Each must be named.
ECO_REFUSE_CASE := tests/eco/refused.eco
ECO_REFUSALS := 'is not a spare cell' 'there is no cell' 'is taken twice' 'beyond the reach'

eco-refuse-case:
	@mkdir -p $(BUILD)/eco
	@if $(MAKE) --no-print-directory eco-way ECO=$(ECO_REFUSE_CASE) NAME=refuse-case \
	    >$(BUILD)/eco/refuse-case.log 2>&1; then \
	  echo "the ECO stage took $(ECO_REFUSE_CASE)"; exit 1; \
	fi
	@grep -h 'reach \|ECO refused' $(BUILD)/eco/refuse-case/emt_way/logs/asap7/emt_way/refuse-case/6_eco.log
	@for refusal in $(ECO_REFUSALS); do \
	  grep -q "ECO refused: .*$$refusal" $(BUILD)/eco/refuse-case/emt_way/logs/asap7/emt_way/refuse-case/6_eco.log \
	    || { echo "the stage failed without refusing: $$refusal"; exit 1; }; \
	done
	@echo "the ECO stage refused $(ECO_REFUSE_CASE), as it must"

# Show that the abstract check fails on a pin moved up by 0.144 um
ECO_ABSTRACT_CASE := $(BUILD)/eco/abstract-case/emt_way.lef

eco-abstract-case:
	@mkdir -p $(dir $(ECO_ABSTRACT_CASE))
	awk '/^ *PIN / && !done { pin = 1 } pin && /RECT/ && !done { $$3 = $$3 + 0.144; $$5 = $$5 + 0.144; done = 1 } { print }' \
	  $(ECO_WAY_BASE_VIEWS)/emt_way.lef >$(ECO_ABSTRACT_CASE)
	@if ( $(call same_abstract,$(ECO_WAY_BASE_VIEWS)/emt_way.lef,$(ECO_ABSTRACT_CASE)) ); then \
	  echo "the abstract check passed a moved pin"; exit 1; \
	else \
	  echo "the abstract check failed the moved pin, as it must"; \
	fi

# Rebuild of a base release
# The base's routed databases are build results. RELEASE names the commit,
# RELEASED the build folder of the release to compare with. The worktree
# builds both levels with the thread counts pinned here, and the routed DEF,
# netlist and GDS of each level must equal the release's. GDS files are
# compared without the dates that each write stamps into them. The thread
# counts do not change the result: a rebuild at four threads equalled a
# release built at the Makefile's own counts.
RELEASE ?=
RELEASED ?=
BASE_TREE = $(BUILD)/base/$(RELEASE)
RELEASE_THREADS := WAY_THREADS=4 SLICE_THREADS=4 SYNTH_THREADS=4 FLOW_THREADS=4 LAYOUT_THREADS=4
RELEASE_FILES := emt_way/flow/results/asap7/emt_way/base/6_final.def emt_way/flow/results/asap7/emt_way/base/6_final.v \
	emt_way/flow/results/asap7/emt_way/base/6_final.gds emt_slice/results/asap7/emt_slice/base/6_final.def \
	emt_slice/results/asap7/emt_slice/base/6_final.v emt_slice/results/asap7/emt_slice/base/6_final.gds

# Compare the routed files of two build folders
define release_compare
	@status=0; \
	for file in $(RELEASE_FILES); do \
	  for side in $(1) $(2); do test -s $$side/$$file || { echo "missing $$side/$$file"; exit 1; }; done; \
	  case $$file in \
	    *.gds) digest() { $(PYTHON) scripts/gds_digest.py $$1 | cut -c1-16; } ;; \
	    *) digest() { sha256sum <$$1 | cut -c1-16; } ;; \
	  esac; \
	  built=$$(digest $(1)/$$file) && released=$$(digest $(2)/$$file) || exit 1; \
	  if [ "$$built" = "$$released" ]; then echo "same    $$built $$file"; \
	  else echo "differs $$built $$released $$file"; status=1; fi; \
	done; \
	exit $$status
endef

base-release:
	@test -n "$(RELEASE)" -a -d "$(RELEASED)" || { echo "RELEASE=commit and RELEASED=build folder are needed"; exit 1; }
	test -d $(BASE_TREE) || git worktree add --detach $(BASE_TREE) $(RELEASE)
	$(MAKE) -C $(BASE_TREE) $(RELEASE_THREADS) route-way views-way finish-slice
	$(call release_compare,$(BASE_TREE)/build,$(RELEASED))

# Show that the comparison fails on a release with one changed netlist
BASE_CASE := $(BUILD)/base/case

base-release-case:
	@test -d "$(RELEASED)" || { echo "RELEASED=build folder is needed"; exit 1; }
	@rm -rf $(BASE_CASE)
	@for file in $(RELEASE_FILES); do mkdir -p $(BASE_CASE)/$$(dirname $$file); ln -s $(abspath $(RELEASED))/$$file $(BASE_CASE)/$$file; done
	@rm $(BASE_CASE)/emt_way/flow/results/asap7/emt_way/base/6_final.v
	@sed '0,/ wire /s// wire eco_case_extra;\n wire /' $(RELEASED)/emt_way/flow/results/asap7/emt_way/base/6_final.v \
	  >$(BASE_CASE)/emt_way/flow/results/asap7/emt_way/base/6_final.v
	@if $(MAKE) --no-print-directory base-compare BUILT=$(BASE_CASE); then \
	  echo "the comparison passed a changed netlist"; exit 1; \
	else \
	  echo "the comparison failed the changed netlist, as it must"; \
	fi

base-compare:
	$(call release_compare,$(BUILT),$(RELEASED))

# The patched copy of a functional ECO
# The base's RTL and bench stay as the release left them. An ECO's folder
# under eco/ holds its patches (rtl.patch, bench.patch), which are applied to
# a copy under the build folder, with a design description of each level
# that names the copy (design.json and emt_way.json), each made from the
# grade's own description. A patch may change the copy's design.json too, to
# add bench runs.
# ECO_NAME names the folder.
ECO_NAME ?= $(NAME)
ECO_SRC = $(BUILD)/eco/$(ECO_NAME)/src
ECO_DESIGN = $(BUILD)/eco/$(ECO_NAME)/design.json
ECO_WAY_DESIGN = $(BUILD)/eco/$(ECO_NAME)/emt_way.json
ECO_PATCHES = $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_SRC_INPUTS = $(ECO_PATCHES) $(sort design.json $(GRADE_SLICE_DESIGN) $(GRADE_WAY_DESIGN)) scripts/eco_design.py $(sort $(wildcard rtl/*/*.sv tb/*.sv))

.PHONY: eco-source
eco-source: $(ECO_DESIGN)

$(ECO_SRC)/inputs.sha: FORCE
	$(call content_stamp,$(ECO_SRC_INPUTS),$(ECO_NAME))

$(ECO_DESIGN): $(ECO_SRC)/inputs.sha
	@test -n "$(ECO_PATCHES)" || { echo "eco/$(ECO_NAME) holds no patch"; exit 1; }
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/designs
	cp -r rtl tb design.json designs $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --batch <$$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py --base $(ECO_SRC)/$(GRADE_SLICE_DESIGN) --copy $(ECO_SRC) --out $@
	$(PYTHON) scripts/eco_design.py --base $(GRADE_WAY_DESIGN) --copy $(ECO_SRC) --out $(ECO_WAY_DESIGN)
