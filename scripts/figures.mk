# Flat timing and measured figures

.PHONY: flat-timing figures figures-layout figures-power figures-bad figures-force

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= /usr/bin/python3
BANK_SIGNOFF ?= build/signoff/filter_bank
TOP_SIGNOFF ?= build/signoff/snoop_filter
BANK_FINAL ?= build/flow_bank/results/asap7/filter_bank/base
TOP_FINAL ?= build/flow_top/results/asap7/snoop_filter/base
FIGURES = build/figures
FIGURES_THREADS ?= 2
FLAT_MODES = func shift capture mbist
FLAT_CORNERS = SS FF
FLAT_LOGS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FIGURES)/flat/$(mode)_$(corner).log))
MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
FIGURES_CHECK = $(PYTHON) scripts/figures/flat_timing.py --bank-signoff $(BANK_SIGNOFF) --top-signoff $(TOP_SIGNOFF)

figures-force:

# List the kit's Liberty of each corner as the platform gives it, with the macros' views
$(FIGURES)/libs_SS.txt $(FIGURES)/libs_FF.txt: $(FIGURES)/libs_%.txt:
	@echo "figures: Liberty files of $*"
	mkdir -p $(FIGURES)
	$(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/filter_bank/config.mk \
	  PROJECT_ROOT=$(CURDIR) WORK_HOME=$(CURDIR)/$(FIGURES)/orfs print-$(if $(filter SS,$*),WC,BC)_NLDM_LIB_FILES \
	  | sed -n 's/^[A-Z]*_NLDM_LIB_FILES: //p' | tr ' ' '\n' | grep . > $@.tmp
	ls $(MACRO_LIBS) >> $@.tmp
	test $$(grep -c _$*_ $@.tmp) -ge 15
	mv $@.tmp $@

# Time one mode at one corner
$(FLAT_LOGS): $(FIGURES)/flat/%.log: $(FIGURES)/libs_SS.txt $(FIGURES)/libs_FF.txt figures-force
	$(FIGURES_CHECK) session $(word 1,$(subst _, ,$*)) $(word 2,$(subst _, ,$*)) \
	  --libs $(FIGURES)/libs_$(word 2,$(subst _, ,$*)).txt --log $@ --threads $(FIGURES_THREADS)

# Time the slice flat in every mode and corner, and compare with the top's own sign-off
flat-timing: $(FLAT_LOGS)
	$(FIGURES_CHECK) report --out $(FIGURES)/flat --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)

# Measure each level's layout
$(FIGURES)/layout_bank.txt: $(BANK_FINAL)/6_final.odb $(BANK_FINAL)/2_1_floorplan.odb
	@echo "figures: bank layout"
	mkdir -p $(FIGURES)
	openroad -python -no_splash -exit scripts/figures/layout_figures.py bank $^ > $@.tmp
	mv $@.tmp $@

$(FIGURES)/layout_top.txt: $(TOP_FINAL)/6_final.odb
	@echo "figures: top layout"
	mkdir -p $(FIGURES)
	openroad -python -no_splash -exit scripts/figures/layout_figures.py top $^ > $@.tmp
	mv $@.tmp $@

figures-layout: $(FIGURES)/layout_bank.txt $(FIGURES)/layout_top.txt

# Run sign-off's power and IR checks on other bench runs
# The window of each run is the part that the bench marks as steady state. A run may end in FAIL
# (an IR drop over its level's share), so the figures are judged from its report afterwards.
POWER_WINDOW_workload = --window window_start_ns window_end_ns
POWER_WINDOW_idle = --window idle_start_ns idle_end_ns
POWER_CHECKS_workload = power,ir
POWER_CHECKS_idle = power
POWER_CHECKS_mbist = power,ir
POWER_RUNS = workload idle mbist
BANK_BENCH_MACROS = --bench-macro fakeregfile_64x64 rtl/macros/fakeregfile_64x64.v \
	--bench-macro fakeregfile_128x64 rtl/macros/fakeregfile_128x64.v
POWER_KEPT = grep -q '"power_mw"' $@ || { mv -f $@ $(@D)/report.failed.json; exit 1; }

$(foreach run,$(POWER_RUNS),$(FIGURES)/power/bank_$(run)/report.json): $(FIGURES)/power/bank_%/report.json: \
		$(BANK_FINAL)/6_final.odb $(BANK_FINAL)/6_final.gds
	@echo "figures: bank power on the $* run"
	$(PYTHON) scripts/figures/power_config.py signoff/filter_bank.toml $(FIGURES)/power/configs/filter_bank_$*.toml \
	  --run $* $(POWER_WINDOW_$*) $(BANK_BENCH_MACROS)
	signoff run $(FIGURES)/power/configs/filter_bank_$*.toml --only $(POWER_CHECKS_$*) -j $(FIGURES_THREADS) \
	  --out $(FIGURES)/power/bank_$* || $(POWER_KEPT)

$(foreach run,$(POWER_RUNS),$(FIGURES)/power/top_$(run)/report.json): $(FIGURES)/power/top_%/report.json: \
		$(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.gds $(FIGURES)/power/bank_%/report.json
	@echo "figures: top power on the $* run"
	$(PYTHON) scripts/figures/power_config.py signoff/snoop_filter.toml $(FIGURES)/power/configs/snoop_filter_$*.toml \
	  --run $* $(POWER_WINDOW_$*) --block-power filter_bank $(FIGURES)/power/bank_$*/report.json
	signoff run $(FIGURES)/power/configs/snoop_filter_$*.toml --only $(POWER_CHECKS_$*) -j $(FIGURES_THREADS) \
	  --out $(FIGURES)/power/top_$* || $(POWER_KEPT)

figures-power: $(foreach level,bank top,$(foreach run,$(POWER_RUNS),$(FIGURES)/power/$(level)_$(run)/report.json))

# Measure every figure that sign-off does not judge, and hold it to its target
# Inputs that can't be built are listed as missing in the table, and the target then fails.
FIGURES_TABLE = $(PYTHON) scripts/figures/figures.py --layout-bank $(FIGURES)/layout_bank.txt \
	--layout-top $(FIGURES)/layout_top.txt --power $(FIGURES)/power \
	--bank-signoff $(BANK_SIGNOFF) --top-signoff $(TOP_SIGNOFF)

figures:
	$(MAKE) --no-print-directory -k figures-layout figures-power || echo "figures: some inputs could not be built"
	$(FIGURES_TABLE) --out $(FIGURES)/figures.csv

# See each check fail on a bad input
# Each case must fail, with the reason given after it.
FIGURES_BAD = $(FIGURES)/bad

define expect_failure
	@echo "figures-bad: $(1)"
	if $(2) > $(FIGURES_BAD)/case.log 2>&1; then echo "figures-bad: passed on a bad input"; exit 1; fi
	grep -q -- "$(3)" $(FIGURES_BAD)/case.log || { tail -5 $(FIGURES_BAD)/case.log; echo "figures-bad: failed for another reason"; exit 1; }
	echo "figures-bad: failed as it should: $$(grep -m1 -- "$(3)" $(FIGURES_BAD)/case.log)"
endef

# Write flat timing logs and sign-off reports of a slice that meets timing
define good_slack
	rm -rf $(FIGURES_BAD)/flat $(FIGURES_BAD)/signoff
	mkdir -p $(FIGURES_BAD)/flat $(FIGURES_BAD)/signoff/bank $(FIGURES_BAD)/signoff/top
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  printf 'SLACK %s %s setup 0.0200 0.0000\nSLACK %s %s hold 0.0050 0.0000\nANNOTATION %s %s 0 1000\nCLOCK %s %s top 10 0.3000 0.2900 0.3100\nflat_timing: done\n' \
	    $$mode $$corner $$mode $$corner $$mode $$corner $$mode $$corner > $(FIGURES_BAD)/flat/$${mode}_$${corner}.log; \
	  figures="$$figures\"setup_slack_$${mode}_$${corner}_ns\": 0.03, \"hold_slack_$${mode}_$${corner}_ns\": 0.01, "; \
	done; done; \
	for level in bank top; do echo "{\"figures\": {$$figures \"period_ns\": 1.25}}" > $(FIGURES_BAD)/signoff/$$level/report.json; done
endef
BAD_FLAT = $(PYTHON) scripts/figures/flat_timing.py --bank-signoff $(FIGURES_BAD)/signoff/bank \
	--top-signoff $(FIGURES_BAD)/signoff/top report --out $(FIGURES_BAD)/flat --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)

figures-bad: $(FIGURES)/libs_SS.txt
	rm -rf $(FIGURES_BAD)
	mkdir -p $(FIGURES_BAD)
	$(call expect_failure,flat timing without the bank's netlist,\
	  $(PYTHON) scripts/figures/flat_timing.py --bank-signoff $(FIGURES_BAD)/absent --top-signoff $(TOP_SIGNOFF) \
	  session func SS --libs $(FIGURES)/libs_SS.txt --log $(FIGURES_BAD)/absent.log,bank netlist is missing)
	$(good_slack)
	@echo "figures-bad: flat timing on a slice that meets timing must pass"
	$(BAD_FLAT) > $(FIGURES_BAD)/case.log
	sed -i 's/^SLACK func SS setup 0.0200/SLACK func SS setup -0.0150/' $(FIGURES_BAD)/flat/func_SS.log
	$(call expect_failure,flat timing with a doctored setup slack,$(BAD_FLAT),checks below zero: setup in func at SS)
	$(good_slack)
	sed -i 's/^SLACK capture FF hold 0.0050/SLACK capture FF hold 5 ps/' $(FIGURES_BAD)/flat/capture_FF.log
	$(call expect_failure,flat timing with a line it cannot read,$(BAD_FLAT),cannot read 'SLACK capture FF hold)
	$(good_slack)
	sed -i '/^SLACK shift SS hold/d' $(FIGURES_BAD)/flat/shift_SS.log
	$(call expect_failure,flat timing with a mode's hold slack lost,$(BAD_FLAT),has no hold slack)
	$(call expect_failure,figures without the bank's layout figures,\
	  $(subst $(FIGURES)/layout_bank.txt,$(FIGURES_BAD)/absent.txt,$(FIGURES_TABLE)) --out $(FIGURES_BAD)/figures.csv,\
	  missing inputs: .*$(FIGURES_BAD)/absent.txt)
	$(call expect_failure,figures with a doctored SLVT share,\
	  $(FIGURES_TABLE) --out $(FIGURES_BAD)/figures.csv --set bank_slvt_pct=31.5,MISS    bank_slvt_share = 31.5)
	@echo "figures-bad: every bad input failed"
