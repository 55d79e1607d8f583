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
	@echo "make workload-seeds  workload run at 40 seeds held to the floor (outside CI)"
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
-include scripts/handoff.mk

# Sign off both levels from the flow's results, then run the project's own checks on them
SIGNOFF_STEPS = signoff-bank signoff-top scan-flush mbist-gate reset-x flat-timing figures survivors survivors-bad handoff handoff-bad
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
# Two streams run side by side, each line tagged with its stream: the RTL checks through the sign-off command,
# and the survivor traces followed by the bank's placement, the top's synthesis and the early checks. Their
# threads together stay within the machine's 15 cores.
CI_FLOW_THREADS ?= 6
CI_SURVIVORS_JOBS ?= 3
CI_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: ci-rtl ci-flow
ci:
	@echo "ci: RTL checks [rtl] beside survivors and flow [flow]"
	rtl_status=0; flow_status=0; \
	( $(CI_MAKE) ci-rtl 2>&1 | sed -u 's/^/[rtl] /' ) & rtl_job=$$!; \
	$(CI_MAKE) ci-flow 2>&1 | sed -u 's/^/[flow] /' || flow_status=$$?; \
	wait $$rtl_job || rtl_status=$$?; \
	echo "ci: RTL stream exit $$rtl_status, flow stream exit $$flow_status"; \
	test $$rtl_status -eq 0 && test $$flow_status -eq 0
	@echo "CI: all steps passed"

ci-rtl:
	$(MAKE) --no-print-directory lock
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory bench

ci-flow:
	$(MAKE) --no-print-directory survivors SURVIVORS_BUILDS=2 SURVIVORS_JOBS=$(CI_SURVIVORS_JOBS)
	$(MAKE) --no-print-directory ci-bank-place FLOW_THREADS=$(CI_FLOW_THREADS)
	$(MAKE) --no-print-directory bank-views FLOW_THREADS=$(CI_FLOW_THREADS) BANK_VIEW_SOURCE=3_place
	$(MAKE) --no-print-directory floorplan-check
	$(MAKE) --no-print-directory top-synth FLOW_THREADS=$(CI_FLOW_THREADS)
	$(MAKE) --no-print-directory early

clean:
	rm -rf build/*
