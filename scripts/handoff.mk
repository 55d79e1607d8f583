# Hand-off package for chip integration

.PHONY: handoff handoff-bad

HANDOFF = build/handoff
HANDOFF_ARGS = --top-results $(TOP_RESULTS) --bank-results $(BANK_RESULTS) \
	--top-signoff $(TOP_SIGNOFF) --bank-signoff $(BANK_SIGNOFF) --figures $(FIGURES) --scan build/gatesim/scan \
	--libs $(FIGURES)/libs_SS.txt --commit $$(git rev-parse --short HEAD)

# Collect the views, resolved constraints, test definitions and IR reports of the signed-off layout
handoff: $(FIGURES)/libs_SS.txt
	$(PYTHON) scripts/handoff/handoff.py $(HANDOFF_ARGS) --out $(HANDOFF)

# See the package refused when the test definitions are missing
handoff-bad: $(FIGURES)/libs_SS.txt
	@echo "handoff-bad: a package without scan chain tables must be refused (exit 1)"
	rm -rf build/handoff_bad && mkdir -p build/handoff_bad/scan
	status=0; $(PYTHON) scripts/handoff/handoff.py $(HANDOFF_ARGS) --scan build/handoff_bad/scan \
	  --out build/handoff_bad/package --work build/handoff_bad/work || status=$$?; \
	if [ $$status -ne 1 ]; then echo "handoff-bad: expected exit 1, got $$status"; exit 1; fi; \
	test ! -e build/handoff_bad/package
	@echo "handoff-bad: the package was refused, as it must be"
