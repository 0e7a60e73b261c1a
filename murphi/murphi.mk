# Murphi models of the update sequencer

MURPHI_DIR ?= murphi
MURPHI_BUILD ?= $(BUILD)/murphi
MURPHI_MODELS := messages pipeline

.PHONY: model

model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.check)

# Check each model with two threads and fail on any error or deadlock
$(MURPHI_BUILD)/%.check: $(MURPHI_DIR)/%.m
	@mkdir -p $(MURPHI_BUILD)
	@echo "model: generating the $* verifier"
	rumur --threads 2 --deadlock-detection stuck --output $(MURPHI_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MURPHI_BUILD)/$* $(MURPHI_BUILD)/$*.c -lpthread
	@echo "model: checking $*"
	$(MURPHI_BUILD)/$* > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	@grep -q "No error found" $@.tmp || { tail -40 $@.tmp; exit 1; }
	@grep "states, " $@.tmp
	@mv $@.tmp $@
