# Speed grade trial on the 1.2 GHz layouts

.PHONY: grade-trial grade-trial-bad

# Layouts and views that are timed
# The defaults are this build's, which must be the 1.2 GHz grade's. Point
# them at another build's folders to time that build, for example a release.
GRADE_TRIAL_DIR ?= $(BUILD)/grade_trial
GRADE_TRIAL_WAY_FINAL ?= $(WAY_RESULTS)
GRADE_TRIAL_WAY_SYNTH ?= $(WAY_SYNTH)/emt_way.v
GRADE_TRIAL_WAY_VIEWS ?= $(WAY_HANDOFF)
GRADE_TRIAL_WAY_REPORT ?= $(BUILD)/signoff-way/report.json
GRADE_TRIAL_SLICE_FINAL ?= $(SLICE_RESULTS)
GRADE_TRIAL_SLICE_SYNTH ?= $(SLICE_SYNTH)/emt_slice.v
GRADE_TRIAL_SLICE_LEF ?= $(SLICE_BUILD)/lef
GRADE_TRIAL_THREADS := 4

# Every session reads the 1.3 GHz grade's period and budgets, whatever
# GRADE names.
grade-trial: export EMT_GRADE_SETTINGS := $(abspath constraints/grade_1300.tcl)
grade-trial: LAYOUT_THREADS = $(GRADE_TRIAL_THREADS)

# Layout variables of each sign-off run
GRADE_TRIAL_WAY_VARS = -D way_final=$(abspath $(GRADE_TRIAL_WAY_FINAL)) \
	-D way_synth=$(abspath $(GRADE_TRIAL_WAY_SYNTH))
GRADE_TRIAL_SLICE_VARS = -D slice_final=$(abspath $(GRADE_TRIAL_SLICE_FINAL)) \
	-D slice_synth=$(abspath $(GRADE_TRIAL_SLICE_SYNTH)) -D way_views=$(abspath $(GRADE_TRIAL_WAY_VIEWS)) \
	-D way_report=$(abspath $(GRADE_TRIAL_WAY_REPORT)) -D slice_lef=$(abspath $(GRADE_TRIAL_SLICE_LEF))

# Sign-off timing of one level at the grade
# Arguments: level, output folder, variables of the layout. The runs end in
# SIGNOFF FAIL while the layouts miss the grade, so the target goes on after
# exit 1 and stops on an unread configuration (exit 2) or a missing report.
define grade_trial_signoff
	@echo "grade trial: sign-off timing of $(1)"
	@mkdir -p $(GRADE_TRIAL_DIR)
	@status=0; signoff run signoff/$(1)-1300.toml --only timing -j $(GRADE_TRIAL_THREADS) \
	    --out $(GRADE_TRIAL_DIR)/$(2) $(3) >$(GRADE_TRIAL_DIR)/$(2).log 2>&1 || status=$$?; \
	  grep -h '^FAIL\|^figures\|^SIGNOFF' $(GRADE_TRIAL_DIR)/$(2).log; \
	  [ $$status -le 1 ] || { tail -5 $(GRADE_TRIAL_DIR)/$(2).log; echo "FAIL: sign-off of $(1) exited $$status"; exit 1; }
	@for report in report.json $(foreach mode,func shift,timing/$(mode)/SS/setup.rpt timing/$(mode)/FF/hold.rpt); do \
	  test -s $(GRADE_TRIAL_DIR)/$(2)/$$report || { echo "FAIL: $(GRADE_TRIAL_DIR)/$(2)/$$report is missing"; exit 1; }; \
	done
endef

# Flat timing of both levels in each mode and corner
# The sessions are those of flat-timing, on the layouts named above.
GRADE_TRIAL_FLAT_TOP = $(GRADE_TRIAL_SLICE_FINAL)/6_final
GRADE_TRIAL_FLAT_WAY = $(GRADE_TRIAL_WAY_FINAL)/6_final.v
GRADE_TRIAL_FLAT_SPEF = $(GRADE_TRIAL_WAY_VIEWS)/emt_way_$$corner.spef

define grade_trial_flat
	@mkdir -p $(GRADE_TRIAL_DIR)/flat/shift
	@for run in func:$(GRADE_TRIAL_DIR)/flat shift:$(GRADE_TRIAL_DIR)/flat/shift; do \
	  mode=$${run%%:*}; dir=$${run#*:}; \
	  for corner in slow fast; do \
	    echo "grade trial: flat timing in the $$mode mode at the $$corner corner"; \
	    $(call flat_run,$$corner,$$dir,$(GRADE_TRIAL_FLAT_TOP).v,$(GRADE_TRIAL_FLAT_TOP).spef,$(GRADE_TRIAL_FLAT_WAY),$(GRADE_TRIAL_FLAT_SPEF),$$mode) \
	      && tail -1 $$dir/$$corner.log || exit 1; \
	  done; \
	done
endef

# Failing endpoints of the three levels by class
# Arguments: flat timing folder, summary.
grade_trial_summary = $(PYTHON) scripts/grade_trial.py --way $(GRADE_TRIAL_DIR)/way \
	--slice $(GRADE_TRIAL_DIR)/slice --flat $(1) >$(2)

grade-trial:
	$(call grade_trial_signoff,emt_way,way,$(GRADE_TRIAL_WAY_VARS))
	$(call grade_trial_signoff,emt_slice,slice,$(GRADE_TRIAL_SLICE_VARS))
	$(grade_trial_flat)
	@$(call grade_trial_summary,$(GRADE_TRIAL_DIR)/flat,$(GRADE_TRIAL_DIR)/summary.txt) \
	  || { cat $(GRADE_TRIAL_DIR)/summary.txt; rm -f $(GRADE_TRIAL_DIR)/summary.txt; exit 1; }
	@cat $(GRADE_TRIAL_DIR)/summary.txt
	@echo "grade trial: summary in $(GRADE_TRIAL_DIR)/summary.txt"

# Show that the grouping fails on a flat setup report cut off in its first
# failing endpoint
grade-trial-bad:
	@rm -rf $(GRADE_TRIAL_DIR)/flat-bad
	cp -r $(GRADE_TRIAL_DIR)/flat $(GRADE_TRIAL_DIR)/flat-bad
	@cut=$$(grep -b -m1 '(VIOLATED)' $(GRADE_TRIAL_DIR)/flat/slow.setup.rpt | cut -d: -f1); \
	  test -n "$$cut" || { echo "no failing endpoint to cut in"; exit 1; }; \
	  head -c $$((cut + 30)) $(GRADE_TRIAL_DIR)/flat/slow.setup.rpt >$(GRADE_TRIAL_DIR)/flat-bad/slow.setup.rpt
	@if $(call grade_trial_summary,$(GRADE_TRIAL_DIR)/flat-bad,$(GRADE_TRIAL_DIR)/flat-bad/summary.txt); then \
	  echo "the grade trial grouping passed a truncated flat report"; exit 1; \
	else \
	  grep -h '^FAIL' $(GRADE_TRIAL_DIR)/flat-bad/summary.txt; \
	  echo "the grade trial grouping failed the truncated flat report, as it must"; \
	fi
