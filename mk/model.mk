# Protocol models (rumur), run outside CI

MODEL_DIR := model/protocol
MODEL_BUILD := build/model
MODEL_NAMES := msc_messages msc_pipeline
MODEL_TIMEOUT := 300

RUMUR ?= rumur
MODEL_RUMUR_FLAGS := --threads 4 --deadlock-detection stuck

# one thread keeps the search order, so a variant fails the same way every run
MODEL_FAULT_FLAGS := --threads 1 --deadlock-detection stuck
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-faults
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.run

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

# generate and compile each verifier
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(@D)
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# run a verifier, keep its log, fail on any error or on the time limit
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.run
	@echo "model $*: checking"
	@if ! timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; then \
	  grep -A3 'error trace for' $(MODEL_BUILD)/$*.log || tail -5 $(MODEL_BUILD)/$*.log; \
	  echo "model $*: FAIL, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi
	@grep -q 'No error found' $(MODEL_BUILD)/$*.log
	@echo "model $*: pass, $$(grep -m1 'states,' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//')"
	@touch $@

# Broken variants: each sets FAULT in a copy of the model and must fail
# with the property named here.
msc_messages-1 := one in-flight entry per frame
msc_messages-2 := read returns the last accepted write
msc_messages-3 := requests to one line take effect in acceptance order
msc_messages-4 := far memory holds every line near memory does not
msc_messages-5 := deadlock
msc_messages-6 := metadata agrees with near memory
msc_messages-7 := no memory touched while the cache is disabled
msc_messages-8 := far memory holds every line near memory does not
msc_messages-9 := far memory holds every line near memory does not
msc_messages-10 := read returns the last accepted write
msc_messages-11 := every line of a frame holds one page
msc_messages-12 := metadata agrees with near memory
msc_messages-13 := far memory holds every line near memory does not
msc_messages-14 := unexpected far read response
msc_messages-15 := no accepted write is lost
msc_pipeline-1 := metadata agrees with near memory
msc_pipeline-2 := one in-flight entry per frame
msc_pipeline-3 := an open entry holds its way
msc_pipeline-4 := metadata agrees with near memory
msc_pipeline-5 := a read hit finds its page in near memory
msc_pipeline-6 := no memory touched while the cache is disabled
msc_pipeline-7 := deadlock
msc_pipeline-8 := metadata agrees with near memory
msc_pipeline-9 := requests to one line take effect in acceptance order
msc_pipeline-10 := no accepted write is lost
msc_pipeline-11 := every request completes

MODEL_FAULTS := $(foreach n,1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,msc_messages-$(n)) \
                $(foreach n,1 2 3 4 5 6 7 8 9 10 11,msc_pipeline-$(n))

model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/faults/%.caught)

$(MODEL_BUILD)/faults/%.caught: $(MODEL_NAMES:%=$(MODEL_DIR)/%.m)
	@mkdir -p $(@D)
	@echo "fault $*: expecting \"$($*)\""
	@sed 's/^  FAULT: 0;/  FAULT: $(lastword $(subst -, ,$*));/' \
	  $(MODEL_DIR)/$(firstword $(subst -, ,$*)).m > $(@:.caught=.m)
	@$(RUMUR) $(MODEL_FAULT_FLAGS) --quiet --output $(@:.caught=.c) $(@:.caught=.m)
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(@:.caught=.run) $(@:.caught=.c) -lpthread
	@if timeout $(MODEL_TIMEOUT) $(@:.caught=.run) > $(@:.caught=.log) 2>&1; then \
	  echo "fault $*: FAIL, not caught"; exit 1; \
	fi
	@if ! grep -q "$($*)" $(@:.caught=.log); then \
	  grep -m1 -A2 'error trace for' $(@:.caught=.log); \
	  echo "fault $*: FAIL, caught by another check"; exit 1; \
	fi
	@echo "fault $*: caught, $$(grep -m1 -E 'failed|violated|deadlock|undefined' $(@:.caught=.log) | sed 's/^[[:space:]]*//')"
	@touch $@
