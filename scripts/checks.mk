# Own checks and early sign-off

.PHONY: early early-bank early-top floorplan-check

# Check constraints and taps before routing
early: early-bank early-top

early-bank:
	@echo "early: filter_bank on its placed database"
	signoff run signoff/filter_bank.toml --early build/flow_bank/results/asap7/filter_bank/base/3_place.odb

early-top:
	@echo "early: snoop_filter on its synthesized netlist"
	signoff run signoff/snoop_filter.toml --early build/flow_top/results/asap7/snoop_filter/base/1_2_yosys.v

# Hold the placed bank to the floorplan and scan targets, and see the check fail on a bad floorplan
floorplan-check:
	$(PYTHON) scripts/check_floorplan.py bank build/flow_bank
	@echo "floorplan-check: the bad floorplan in tests/cases must fail"
	! $(PYTHON) scripts/check_floorplan.py bank --geometry tests/cases/bank_floorplan_bad.txt

# Prove the completion queue equal to its form at the RTL freeze, and see the proof fail on a planted fault
# The queue's count and pointers were formed again after the freeze so that home_ready only picks one of two
# ready values. The proof matches the registers of both modules and needs the freeze commit in the history.
EQUIV_FREEZE = 12709af
EQUIV_WORK = build/equiv
EQUIV_SCRIPT = proc; opt_clean; memory -nomap; memory_map; opt_clean; async2sync; \
	equiv_make cq_old cq_new equiv; hierarchy -top equiv; flatten; equiv_simple -seq 2; equiv_induct -seq 5; \
	equiv_status -assert

.PHONY: equiv-queue equiv-queue-bad
$(EQUIV_WORK)/old.sv:
	mkdir -p $(EQUIV_WORK)
	git show $(EQUIV_FREEZE):rtl/top/completion_queue.sv | sed 's/^module completion_queue/module cq_old/' > $@.tmp
	grep -q '^module cq_old' $@.tmp
	mv $@.tmp $@

equiv-queue: $(EQUIV_WORK)/old.sv
	sed 's/^module completion_queue/module cq_new/' rtl/top/completion_queue.sv > $(EQUIV_WORK)/new.sv
	yosys -q -l $(EQUIV_WORK)/equiv.log -p "read_slang rtl/sf_pkg.sv $(EQUIV_WORK)/old.sv $(EQUIV_WORK)/new.sv \
	  --top cq_old --top cq_new; $(EQUIV_SCRIPT)"
	grep -q "Found [0-9]* \$$equiv cells in equiv:" $(EQUIV_WORK)/equiv.log
	@echo "equiv-queue: PASS, $$(grep -o 'Of those cells [0-9]* are proven' $(EQUIV_WORK)/equiv.log)"

# The planted fault: the held count drops a write
equiv-queue-bad: $(EQUIV_WORK)/old.sv
	sed -e 's/^module completion_queue/module cq_new/' \
	  -e 's/^\( *assign stored_held *=\) stored + .*;/\1 stored;/' rtl/top/completion_queue.sv > $(EQUIV_WORK)/bad.sv
	! cmp -s $(EQUIV_WORK)/bad.sv <(sed 's/^module completion_queue/module cq_new/' rtl/top/completion_queue.sv)
	! yosys -q -l $(EQUIV_WORK)/equiv_bad.log -p "read_slang rtl/sf_pkg.sv $(EQUIV_WORK)/old.sv \
	  $(EQUIV_WORK)/bad.sv --top cq_old --top cq_new; $(EQUIV_SCRIPT)"
	grep -q "unproven" $(EQUIV_WORK)/equiv_bad.log
	@echo "equiv-queue-bad: the planted fault fails the proof, as it must"

# Compare the output ports of hand-made copies of the surviving control mutants with the unmodified RTL
# in every sample of the twelve bench runs, and see the comparison find a mutant that the bench catches
SURVIVORS_SCRIPT = scripts/survivors/survivor_traces.py
SURVIVORS_JOBS ?= 4
SURVIVORS_BUILDS ?= 3

.PHONY: survivors survivors-bad
survivors:
	$(PYTHON) $(SURVIVORS_SCRIPT) m92 m94 m96 m98 m103 m106 m108 --work build/survivors --jobs $(SURVIVORS_JOBS) --builds $(SURVIVORS_BUILDS)

survivors-bad:
	@echo "survivors-bad: copies of two caught mutants, each held to the same expectation, must fail the comparison (exit 1)"
	for variant in bad_m91 bad_m111; do \
	  status=0; $(PYTHON) $(SURVIVORS_SCRIPT) $$variant --work build/survivors_bad/$$variant --jobs $(SURVIVORS_JOBS) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "survivors-bad: expected $$variant to fail the comparison (exit 1), got exit $$status"; exit 1; fi; \
	done
	@echo "survivors-bad: both copies failed the comparison, as they must"

# Hold the workload run to the floor at seeds 1 to 40, and see the sweep fail on a copy of the RTL with the
# early-grant limit of 3
# Both stay outside CI and the sign-off bench, whose runs must all pass for the mutant check to run. A run
# passes only if it exits cleanly, prints its figure and ends in BENCH PASS.
WORKLOAD_FLOOR ?= 498
WORKLOAD_SEEDS ?= 40
WORKLOAD_JOBS ?= 3
SEEDS_RTL ?= rtl
SEEDS_WORK ?= build/workload_seeds
SEEDS_BAD_WORK ?= build/workload_seeds_bad

.PHONY: workload-seeds workload-seeds-bad
workload-seeds:
	@echo "workload-seeds: building the top bench from $(SEEDS_RTL) in $(SEEDS_WORK)"
	rm -rf $(SEEDS_WORK)
	mkdir -p $(SEEDS_WORK)

# Build without optimisation, because Verilator inlines the bench's tasks into one process function that gcc
# takes far longer to optimise than the 40 runs take unoptimised
	files=$$($(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); print(" ".join([sys.argv[1] + name[3:] for name in design["files"]] + design["bench"]["files"]))' $(SEEDS_RTL)); \
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module snoop_filter_tb \
	  --Mdir $(SEEDS_WORK) -o bench -j $(WORKLOAD_JOBS) --output-split-cfuncs 1000 -CFLAGS -O0 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 OBJCACHE=" \
	  scripts/survivors/cell_models.sv $(SEEDS_RTL)/macros/*.v $$files > $(SEEDS_WORK)/build.log 2>&1
	@echo "workload-seeds: workload run at seeds 1 to $(WORKLOAD_SEEDS), $(WORKLOAD_JOBS) at a time, floor $(WORKLOAD_FLOOR)"
	seq 1 $(WORKLOAD_SEEDS) | xargs -P $(WORKLOAD_JOBS) -n 1 bash -c 'log=$(SEEDS_WORK)/seed_$$1.log; \
	  status=0; $(SEEDS_WORK)/bench +verilator+seed+$$1 +test=workload +workload_floor=$(WORKLOAD_FLOOR) +period_ns=1.25 \
	    > $$log 2>&1 || status=$$?; \
	  figure=$$(sed -n "s/^FIGURE bank_lookups_per_kcycle //p" $$log); \
	  verdict=FAIL; \
	  if [ $$status -eq 0 ] && [ -n "$$figure" ] && grep -qx "BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log; then verdict=PASS; fi; \
	  echo $$verdict > $(SEEDS_WORK)/seed_$$1.verdict; \
	  echo "workload-seeds: seed $$1 figure $${figure:-missing}, exit $$status, $$verdict"' _

# Judge the sweep
	failed=$$(for seed in $$(seq 1 $(WORKLOAD_SEEDS)); do \
	  grep -qx PASS $(SEEDS_WORK)/seed_$$seed.verdict 2>/dev/null || echo -n " $$seed"; done); \
	figures=$$(sed -n 's/^FIGURE bank_lookups_per_kcycle //p' $(SEEDS_WORK)/seed_*.log | sort -n); \
	echo "workload-seeds: figures from $$(echo "$$figures" | head -1) to $$(echo "$$figures" | tail -1) over $$(echo "$$figures" | grep -c .) runs"; \
	if [ -n "$$failed" ]; then echo "workload-seeds: FAIL at seeds$$failed"; exit 1; fi
	@echo "workload-seeds: PASS, every seed at or above the floor of $(WORKLOAD_FLOOR)"

# The bad copy gives at most three early grants between turn grants, the limit before 15
workload-seeds-bad:
	@echo "workload-seeds-bad: the sweep on a copy of the RTL with an early-grant limit of 3 must fail"
	rm -rf $(SEEDS_BAD_WORK)
	mkdir -p $(SEEDS_BAD_WORK)
	cp -r rtl $(SEEDS_BAD_WORK)/rtl
	sed -i 's/^\( *parameter int EARLY_LIMIT *=\) *[0-9][0-9]*/\1 3/' $(SEEDS_BAD_WORK)/rtl/top/bank_issue.sv
	grep -q '^ *parameter int EARLY_LIMIT *= 3$$' $(SEEDS_BAD_WORK)/rtl/top/bank_issue.sv
	status=0; \
	$(MAKE) --no-print-directory workload-seeds SEEDS_RTL=$(SEEDS_BAD_WORK)/rtl SEEDS_WORK=$(SEEDS_BAD_WORK)/sweep || status=$$?; \
	if [ $$status -eq 0 ]; then echo "workload-seeds-bad: the sweep passed with the early-grant limit of 3"; exit 1; fi
	missed=$$(for seed in $$(seq 1 $(WORKLOAD_SEEDS)); do \
	  if grep -q 'below the floor' $(SEEDS_BAD_WORK)/sweep/seed_$$seed.log 2>/dev/null; then echo -n " $$seed"; fi; done); \
	if [ -z "$$missed" ]; then echo "workload-seeds-bad: the sweep failed, but no seed missed the floor"; exit 1; fi; \
	echo "workload-seeds-bad: seeds below the floor:$$missed"
	@echo "workload-seeds-bad: the sweep fails with the early-grant limit of 3, as it must"
