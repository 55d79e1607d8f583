# Snoop filter slice build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

export PYTHON ?= /usr/bin/python3
THREADS ?= 8

.PHONY: help ci lock bench bench-bank early model-test floorplan-check signoff clean

help:
	@echo "make ci          checks run on every landing"
	@echo "make bench       testbench, mutants and coverage through signoff"
	@echo "make model       protocol models (outside CI)"
	@echo "make bank-place  bank partition through global placement"
	@echo "make top-place   top level through global placement"

# Check the locked limits
lock:
	signoff lock

# Run the testbench on the RTL
bench:
	signoff run signoff/snoop_filter.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/bench

# Test the reference model
model-test:
	$(PYTHON) -m pytest -q model/tests

include flow/flow.mk
include protocol/model.mk
include scripts/checks.mk

# Checks of every landing
ci: lock model-test bench ci-bank-place bank-views floorplan-check top-synth early
	@echo "CI: all steps passed"

clean:
	rm -rf build/*
