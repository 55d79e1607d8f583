# Protocol models

MODEL_DIR := build/protocol
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

# Constant edits of the derived builds
MODEL_LOCKED_EDITS := -e 's/^  CORE_COUNT: .*/  CORE_COUNT: 3;/' \
	-e 's/^  QUEUE_DEPTH: .*/  QUEUE_DEPTH: 1;/' \
	-e 's/^  START_LOCKED: .*/  START_LOCKED: true;/' \
	-e 's/^  PAIRING_CHANGES: .*/  PAIRING_CHANGES: false;/' \
	-e 's/^  DRAIN_CHECK: .*/  DRAIN_CHECK: false;/'
MODEL_EARLY_SWITCH_EDITS := -e 's/^  SWITCH_WAITS_FOR_PAIR: .*/  SWITCH_WAITS_FOR_PAIR: false;/'
MODEL_SHORT_HOLD_EDITS := -e 's/^  VICTIM_HOLD: .*/  VICTIM_HOLD: 4;/'
MODEL_NO_FORWARD_EDITS := -e 's/^  FORWARD_ENABLED: .*/  FORWARD_ENABLED: false;/'

# Generate and compile one build: name, source, constant edits
define model_build
	@echo "model $(1): generating from protocol/$(2).m"
	@mkdir -p $(MODEL_DIR)
	@sed -e '' $(3) protocol/$(2).m > $(MODEL_DIR)/$(1).m
	@rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	@cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
endef

# Run a build that must pass
define model_pass
	@echo "model $(1): checking, limit $(MODEL_SECONDS) s"
	@timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 \
		|| { tail -60 $(MODEL_DIR)/$(1).log; echo "model $(1): FAILED (error, deadlock or time-out)"; exit 1; }
	@grep -q "No error found" $(MODEL_DIR)/$(1).log \
		|| { echo "model $(1): FAILED (no result line)"; exit 1; }
	@echo "model $(1): passed, $$(grep -E 'states, .* rules fired' $(MODEL_DIR)/$(1).log | sed 's/^[[:space:]]*//')"
endef

# Run a build that must fail with the given message
define model_fail
	@echo "model $(1): checking, expecting \"$(2)\""
	@if timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; then \
		echo "model $(1): FAILED (the check did not fire)"; exit 1; fi
	@grep -qE "$(2)" $(MODEL_DIR)/$(1).log \
		|| { tail -40 $(MODEL_DIR)/$(1).log; echo "model $(1): FAILED (wrong error)"; exit 1; }
	@echo "model $(1): fails as expected"
endef

.PHONY: model
model:
	$(call model_build,messages,messages,)
	$(call model_pass,messages)
	$(call model_build,messages_locked,messages,$(MODEL_LOCKED_EDITS))
	$(call model_pass,messages_locked)
	$(call model_build,pipeline,pipeline,)
	$(call model_pass,pipeline)
	$(call model_build,messages_early_switch,messages,$(MODEL_EARLY_SWITCH_EDITS))
	$(call model_fail,messages_early_switch,invariant .(at most one unique owner|every cached copy is tracked|no lost BI_ACK). failed)
	$(call model_build,pipeline_short_hold,pipeline,$(MODEL_SHORT_HOLD_EDITS))
	$(call model_fail,pipeline_short_hold,read of a victim line recorded)
	$(call model_build,pipeline_no_forward,pipeline,$(MODEL_NO_FORWARD_EDITS))
	$(call model_fail,pipeline_no_forward,lookup reads a stale set)
	@echo "model: all protocol models done"
