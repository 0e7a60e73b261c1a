# Murphi models of the update sequencer

MURPHI_DIR ?= murphi
MURPHI_BUILD ?= $(BUILD)/murphi
MURPHI_MODELS := messages pipeline

.PHONY: model model-bad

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

# Check the message model with release 1.2's ready flag, which ignores the
# repair end, and fail unless the job order check finds the error
MURPHI_BAD := $(MURPHI_BUILD)/messages-old-order

model-bad: $(MURPHI_DIR)/messages.m
	@mkdir -p $(MURPHI_BUILD)
	@echo "model-bad: writing the old order into $(MURPHI_BAD).m"
	sed 's/return queued != 0;/return pass_left > 0;/' $< > $(MURPHI_BAD).m
	@test "$$(diff $< $(MURPHI_BAD).m | grep -c '^>')" = 1 || \
		{ echo "model-bad: the ready flag of $< was not found"; exit 1; }
	rumur --threads 2 --deadlock-detection stuck --output $(MURPHI_BAD).c $(MURPHI_BAD).m
	cc -O2 -mcx16 -o $(MURPHI_BAD) $(MURPHI_BAD).c -lpthread
	@echo "model-bad: checking the old order, which must fail"
	@if $(MURPHI_BAD) > $(MURPHI_BAD).log 2>&1; then \
		tail -20 $(MURPHI_BAD).log; echo "model-bad: the old order passed"; exit 1; fi
	@grep -q "command that waited for a repair ran ahead of its replay pass" $(MURPHI_BAD).log || \
		{ tail -40 $(MURPHI_BAD).log; echo "model-bad: no order error reported"; exit 1; }
	@grep "states, " $(MURPHI_BAD).log
	@echo "model-bad: the old order fails the job order check, as it must"
