# Protocol models

BUILD := ../build/model
RUMUR := rumur
CC := cc
THREADS := 4
LIMIT := 300

MAKEFLAGS += --no-builtin-rules
.SUFFIXES:

MODELS := sf_messages sf_pipeline
FAULTS := fault_victim fault_hold fault_completion fault_credit fault_replay

# Each fault run switches off one design rule and must raise the error that rule prevents
fault_victim_MODEL := sf_messages
fault_victim_EDIT := s/SLOT_VICTIM_RULE: true;/SLOT_VICTIM_RULE: false;/
fault_victim_ERROR := home snoop answer misses a holder

fault_hold_MODEL := sf_messages
fault_hold_EDIT := s/SNOOP_TRACKER_HOLD: true;/SNOOP_TRACKER_HOLD: false;/
fault_hold_ERROR := refetch into an empty way

fault_completion_MODEL := sf_messages
fault_completion_EDIT := s/COMPLETION_CHECK: true;/COMPLETION_CHECK: false;/; s/LINES: 2;/LINES: 3;/
fault_completion_ERROR := home snoop answer misses a holder

fault_credit_MODEL := sf_pipeline
fault_credit_EDIT := s/COUNT_CAPTURED_ALLOCATIONS: true;/COUNT_CAPTURED_ALLOCATIONS: false;/; s/SETS: 1;/SETS: 2;/
fault_credit_ERROR := crossbar queue overflow

fault_replay_MODEL := sf_pipeline
fault_replay_EDIT := s/REPLAY_HOLDS_ISSUE: true;/REPLAY_HOLDS_ISSUE: false;/
fault_replay_ERROR := replay register overflow

.PHONY: all faults clean $(MODELS) $(FAULTS)
.SECONDARY:

all: $(MODELS)

faults: $(FAULTS)

$(BUILD):
	mkdir -p $@

# Derive each fault model from its source
.SECONDEXPANSION:
$(BUILD)/fault_%.m: $$(fault_$$*_MODEL).m Makefile | $(BUILD)
	sed -e '$(fault_$*_EDIT)' $< > $@
	@if cmp -s $< $@; then echo "$@: switch not found in $<"; rm -f $@; exit 1; fi

# Generate and compile each verifier
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/fault_%.c: $(BUILD)/fault_%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# Run each verifier and fail on an error, an unreached cover or the time limit
$(MODELS): %: $(BUILD)/%
	@echo "model $@: running on $(THREADS) threads, limit $(LIMIT) s"
	@timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	grep -E '^	cover ' $(BUILD)/$@.log; grep -A2 '^Status' $(BUILD)/$@.log; grep 'states, ' $(BUILD)/$@.log; \
	if [ $$status -eq 124 ]; then echo "model $@: FAIL, time limit"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then echo "model $@: FAIL"; exit 1; fi; \
	echo "model $@: pass"

# Run each fault model and fail unless it reports the expected error
$(FAULTS): %: $(BUILD)/%
	@echo "fault $@: running on $(THREADS) threads, limit $(LIMIT) s, expecting \"$($@_ERROR)\""
	@timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	grep -A2 '^Status' $(BUILD)/$@.log; grep 'states, ' $(BUILD)/$@.log; \
	if [ $$status -eq 124 ]; then echo "fault $@: FAIL, time limit"; exit 1; fi; \
	if ! grep -A2 'error trace for the error' $(BUILD)/$@.log | grep -qF '$($@_ERROR)'; then echo "fault $@: FAIL, error not reported"; exit 1; fi; \
	echo "fault $@: pass, error reported"

clean:
	rm -rf $(BUILD)
