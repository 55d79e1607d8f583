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
