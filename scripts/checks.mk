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

# Hold the workload run at the sign-off bench's seed to a floor on the lowest bank's figure
# This stays outside CI and the sign-off bench, whose runs must all pass for the mutant check to run.
WORKLOAD_FLOOR ?= 498
FLOOR_WORK = build/workload_floor

.PHONY: workload-floor
workload-floor:
	@echo "workload-floor: building the top bench with assertions in $(FLOOR_WORK)"
	rm -rf $(FLOOR_WORK)
	mkdir -p $(FLOOR_WORK)
	files=$$($(PYTHON) -c 'import json; design = json.load(open("design.json")); print(" ".join(design["files"] + design["bench"]["files"]))'); \
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module snoop_filter_tb \
	  --Mdir $(FLOOR_WORK) -o bench -j $(THREADS) --output-split-cfuncs 1000 -CFLAGS -O0 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 OBJCACHE=" \
	  scripts/survivors/cell_models.sv rtl/macros/*.v $$files > $(FLOOR_WORK)/build.log 2>&1
	@echo "workload-floor: workload run at seed 1 with a floor of $(WORKLOAD_FLOOR) lookups per 1,000 cycles"
	$(FLOOR_WORK)/bench +verilator+seed+1 +test=workload +workload_floor=$(WORKLOAD_FLOOR) +period_ns=1.25 \
	  > $(FLOOR_WORK)/run.log 2>&1 || true
	grep -E "FIGURE bank_lookups|BENCH" $(FLOOR_WORK)/run.log
	tail -1 $(FLOOR_WORK)/run.log | grep -q "^BENCH PASS"
