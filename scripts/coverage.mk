# Line and branch coverage of the RTL

.PHONY: coverage coverage-build coverage-bad

COVERAGE_JOBS ?= 3
COVERAGE_SCRIPT := scripts/coverage/coverage.py

# Build the bench with line coverage
coverage-build:
	$(PYTHON) $(COVERAGE_SCRIPT) build --build build/coverage --jobs $(COVERAGE_JOBS)

# Run every bench run of design.json and hold the totals to the limits
coverage: coverage-build
	$(PYTHON) $(COVERAGE_SCRIPT) run --build build/coverage --out build/coverage --jobs $(COVERAGE_JOBS)
	$(PYTHON) $(COVERAGE_SCRIPT) report --out build/coverage

# See the check fail on the idle run alone
coverage-bad: coverage-build
	@echo "coverage-bad: the idle run alone must fall under the limits"
	$(PYTHON) $(COVERAGE_SCRIPT) run --build build/coverage --out build/coverage/bad --jobs 1 --only test=idle
	status=0; $(PYTHON) $(COVERAGE_SCRIPT) report --out build/coverage/bad || status=$$?; \
	if [ $$status -ne 1 ]; then echo "coverage-bad: expected the limits check to fail (exit 1), got exit $$status"; exit 1; fi
	@echo "coverage-bad: the check failed as expected"
