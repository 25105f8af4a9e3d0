# Protocol models and reference model

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(ROOT)/build/spec
THREADS ?= 4
MODELS ?= slots coverage

.PHONY: model reference clean
.SECONDARY:

# run every model and fail on an error, a time-out or a missing summary
model: $(MODELS:%=$(BUILD)/%)
	@for name in $(MODELS); do \
	    echo "model: checking $$name"; \
	    : > $(BUILD)/$$name.log; \
	    timeout 300 $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1 & \
	    tail --pid=$$! -n +1 -f $(BUILD)/$$name.log | grep --line-buffered -E ": [0-9]*000000 states explored|error|states, "; \
	    grep -q "No error found" $(BUILD)/$$name.log || { echo "model: $$name FAILED"; exit 1; }; \
	    echo "model: $$name passed"; \
	done

reference:
	cd $(ROOT) && python3 -m model.reference.selftest

# Deadlock detection is set to stuck, because the slot model's idle rule
# stutters by design once everything has drained.
$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	rumur --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

clean:
	rm -rf $(BUILD)
