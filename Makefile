# Snoop filter slice build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

export PYTHON ?= /usr/bin/python3
THREADS ?= 8

.PHONY: help ci lock bench bench-bank early model-test floorplan-check signoff signoff-bank signoff-top clean

help:
	@echo "make ci          checks run on every landing"
	@echo "make bench       testbench, mutants and coverage through signoff"
	@echo "make model       protocol models (outside CI)"
	@echo "make bank-place  bank partition through global placement"
	@echo "make top-place   top level through global placement"
	@echo "make signoff     both levels to GDS, sign-off and the project's own checks"

# Check the locked limits
lock:
	signoff lock

# Run the testbench on the RTL
bench:
	signoff run signoff/snoop_filter.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench

# Test the reference model
model-test:
	$(PYTHON) -m pytest -q model/tests

include flow/flow.mk
include protocol/model.mk
include scripts/checks.mk
-include scripts/gatesim.mk
-include scripts/figures.mk

# Sign off both levels from the flow's results, then run the project's own checks on them
SIGNOFF_STEPS = signoff-bank signoff-top scan-flush mbist-gate reset-x flat-timing figures survivors survivors-bad
signoff-bank:
	signoff run signoff/filter_bank.toml -j $(THREADS) --record --out build/signoff/filter_bank

signoff-top:
	signoff run signoff/snoop_filter.toml -j $(THREADS) --record --out build/signoff/snoop_filter

signoff: bank-final top-final
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Checks of every landing
ci: BANK_VIEW_SOURCE = 3_place
ci: lock model-test bench survivors ci-bank-place bank-views floorplan-check top-synth early
	@echo "CI: all steps passed"

clean:
	rm -rf build/*
