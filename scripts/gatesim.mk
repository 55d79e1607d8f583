# Gate-level scan, MBIST and reset simulations

GATESIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GATESIM_SCRIPTS = $(GATESIM_ROOT)/scripts/gatesim
GATESIM_WORK = $(GATESIM_ROOT)/build/gatesim
GATESIM_THREADS ?= 3
GATESIM_PYTHON ?= python3

BANK_NETLIST ?= $(GATESIM_ROOT)/build/flow_bank/results/asap7/filter_bank/base/6_final.v
TOP_NETLIST ?= $(GATESIM_ROOT)/build/flow_top/results/asap7/snoop_filter/base/6_final.v

# Rules that a netlist ahead of its final form may miss (lockups joins), reported without failing
SCAN_RELAX ?=
SCAN_SEED ?= 1

# Planted fault: macro k in the MBIST status order, word address and data bit
MBIST_FAULT_MACRO ?= 6
MBIST_FAULT_ADDRESS ?= 90
MBIST_FAULT_BIT ?= 77

RESET_WATCH_CYCLES ?= 600

ASAP7_LIBERTY = $(wildcard $(addprefix $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
	$(foreach group,AO OA INVBUF SIMPLE SEQ,$(foreach vt,LVT RVT SLVT,$(group)_$(vt)_TT_nldm_*.lib*))))
MACRO_MODELS = $(GATESIM_ROOT)/rtl/macros/fakeram_256x128.v \
               $(GATESIM_ROOT)/rtl/macros/fakeregfile_128x64.v \
               $(GATESIM_ROOT)/rtl/macros/fakeregfile_64x64.v
CELL_MODELS = $(GATESIM_WORK)/cells/asap7_cells.v $(GATESIM_SCRIPTS)/special_cells.v $(GATESIM_WORK)/physical_cells.v
TRACE = $(GATESIM_PYTHON) $(GATESIM_SCRIPTS)/scan_trace.py --liberty $(GATESIM_WORK)/cells/liberty/*.lib \
	--macros $(MACRO_MODELS) $(if $(strip $(SCAN_RELAX)),--relax $(SCAN_RELAX))
VERILATE = verilator --binary --timing -j $(GATESIM_THREADS) --build-jobs $(GATESIM_THREADS) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-LATCH --timescale 1ns/1ps

# Verilate into folder $(1), logging, and show the log's tail on failure
define verilate
mkdir -p $(1)
$(VERILATE) -Mdir $(1) -o sim $(2) > $(1)/build.log 2>&1 || (tail -30 $(1)/build.log; exit 1)
endef

# Run $(1) to log $(2), which must fail
define must_fail
if $(1) > $(2) 2>&1; then cat $(2); echo "gatesim: a broken input passed"; exit 1; fi
grep "ERROR\|FAIL\|WRONG\|unknown" $(2) | head -20
endef

.PHONY: gatesim gatesim-placed gatesim-netlists scan-flush scan-flush-bad mbist-gate reset-x reset-x-bad

# Every gate-level check and its negative test
gatesim: scan-flush scan-flush-bad mbist-gate reset-x reset-x-bad

# Netlists of the placed databases, for use ahead of the final ones
PLACED_WORK = $(GATESIM_WORK)/placed
gatesim-placed:
	mkdir -p $(PLACED_WORK)
	GATESIM_ODB=$(GATESIM_ROOT)/build/flow_bank/results/asap7/filter_bank/base/3_place.odb \
		GATESIM_NETLIST=$(PLACED_WORK)/filter_bank.v openroad -no_init -exit $(GATESIM_SCRIPTS)/write_netlist.tcl
	GATESIM_ODB=$(GATESIM_ROOT)/build/flow_top/results/asap7/snoop_filter/base/3_place.odb \
		GATESIM_NETLIST=$(PLACED_WORK)/snoop_filter.v openroad -no_init -exit $(GATESIM_SCRIPTS)/write_netlist.tcl

# Cell models from the kit's Liberty
$(GATESIM_WORK)/cells/asap7_cells.v: $(GATESIM_SCRIPTS)/special_cells.v
	@echo "gatesim: cell models from $(words $(ASAP7_LIBERTY)) Liberty files"
	test $(words $(ASAP7_LIBERTY)) -eq 15
	$(GATESIM_PYTHON) $(GATESIM_SCRIPTS)/cell_models.py --liberty $(ASAP7_LIBERTY) \
		--models $(GATESIM_SCRIPTS)/special_cells.v --out $@

# Check that both netlists exist and stub the cells without pins
gatesim-netlists: $(GATESIM_WORK)/cells/asap7_cells.v
	@echo "gatesim: bank $(BANK_NETLIST)"
	@echo "gatesim: top $(TOP_NETLIST)"
	test -s $(BANK_NETLIST)
	test -s $(TOP_NETLIST)
	$(GATESIM_PYTHON) $(GATESIM_SCRIPTS)/cell_models.py --netlists $(BANK_NETLIST) $(TOP_NETLIST) \
		--models $(GATESIM_WORK)/cells/asap7_cells.v $(GATESIM_SCRIPTS)/special_cells.v $(MACRO_MODELS) \
		$(BANK_NETLIST) --out $(GATESIM_WORK)/physical_cells.v

# Trace and flush every chain of the bank alone and of the top
SCAN_WORK = $(GATESIM_WORK)/scan
scan-flush: gatesim-netlists
	@echo "scan-flush: tracing the bank chains"
	$(TRACE) --bank $(BANK_NETLIST) --out $(SCAN_WORK)/bank_chains.txt
	@echo "scan-flush: tracing the top chains"
	$(TRACE) --bank $(BANK_NETLIST) --top $(TOP_NETLIST) --out $(SCAN_WORK)/top_chains.txt
	@echo "scan-flush: building the bank shift simulation"
	$(call verilate,$(SCAN_WORK)/bank_obj,-DBANK_ALONE --top-module scan_flush_tb \
		$(CELL_MODELS) $(MACRO_MODELS) $(BANK_NETLIST) $(GATESIM_SCRIPTS)/scan_flush_tb.sv)
	$(SCAN_WORK)/bank_obj/sim +chains=$(SCAN_WORK)/bank_chains.txt +seed=$(SCAN_SEED)
	@echo "scan-flush: building the top shift simulation"
	$(call verilate,$(SCAN_WORK)/top_obj,--top-module scan_flush_tb \
		$(CELL_MODELS) $(MACRO_MODELS) $(BANK_NETLIST) $(TOP_NETLIST) $(GATESIM_SCRIPTS)/scan_flush_tb.sv)
	$(SCAN_WORK)/top_obj/sim +chains=$(SCAN_WORK)/top_chains.txt +seed=$(SCAN_SEED)
	@echo "scan-flush: PASS"

# Cut one link of a top chain and swap two bank flops, and see the trace and the flush fail on each
SCAN_BAD = $(GATESIM_WORK)/scan_bad
scan-flush-bad: gatesim-netlists
	@echo "scan-flush-bad: tracing the good netlists for the chain order"
	$(TRACE) --bank $(BANK_NETLIST) --out $(SCAN_BAD)/good_bank_chains.txt
	$(TRACE) --bank $(BANK_NETLIST) --top $(TOP_NETLIST) --out $(SCAN_BAD)/good_top_chains.txt
	$(GATESIM_PYTHON) $(GATESIM_SCRIPTS)/make_bad.py --netlist $(TOP_NETLIST) --mode cut --chain 5 \
		--chains $(SCAN_BAD)/good_top_chains.json --out $(SCAN_BAD)/snoop_filter_cut.v
	$(GATESIM_PYTHON) $(GATESIM_SCRIPTS)/make_bad.py --netlist $(BANK_NETLIST) --mode swap --chain 1 --other 2 \
		--chains $(SCAN_BAD)/good_bank_chains.json --out $(SCAN_BAD)/filter_bank_swap.v
	$(GATESIM_PYTHON) $(GATESIM_SCRIPTS)/make_bad.py --netlist $(TOP_NETLIST) --mode entry --chain 9 \
		--chains $(SCAN_BAD)/good_top_chains.json --out $(SCAN_BAD)/snoop_filter_entry.v
	@echo "scan-flush-bad: the trace must fail on the cut top chain"
	$(call must_fail,$(TRACE) --bank $(BANK_NETLIST) --top $(SCAN_BAD)/snoop_filter_cut.v \
		--out $(SCAN_BAD)/cut_chains.txt,$(SCAN_BAD)/cut_trace.log)
	grep -q "1 top flops on no chain" $(SCAN_BAD)/cut_trace.log
	@echo "scan-flush-bad: the trace must fail on the chain that enters its bank past the latch"
	$(call must_fail,$(TRACE) --bank $(BANK_NETLIST) --top $(SCAN_BAD)/snoop_filter_entry.v \
		--out $(SCAN_BAD)/entry_chains.txt,$(SCAN_BAD)/entry_trace.log)
	grep -q "no latch ahead of u_bank_2/" $(SCAN_BAD)/entry_trace.log
	test "$$(grep -c 'no latch ahead of' $(SCAN_BAD)/entry_trace.log)" -eq 1
	@echo "scan-flush-bad: the trace must fail on the swapped bank flops"
	$(call must_fail,$(TRACE) --bank $(SCAN_BAD)/filter_bank_swap.v --out $(SCAN_BAD)/swap_chains.txt, \
		$(SCAN_BAD)/swap_trace.log)
	grep -q "bank chain 1 does not start at scan_in\[1\]" $(SCAN_BAD)/swap_trace.log
	@echo "scan-flush-bad: the flush must fail on chain 5 alone of the cut top"
	$(call verilate,$(SCAN_BAD)/cut_obj,--top-module scan_flush_tb \
		$(CELL_MODELS) $(MACRO_MODELS) $(BANK_NETLIST) $(SCAN_BAD)/snoop_filter_cut.v $(GATESIM_SCRIPTS)/scan_flush_tb.sv)
	$(call must_fail,$(SCAN_BAD)/cut_obj/sim +chains=$(SCAN_BAD)/good_top_chains.txt,$(SCAN_BAD)/cut_flush.log)
	test "$$(grep -c FAILS $(SCAN_BAD)/cut_flush.log)" -eq 1
	grep -q "chain  5 FAILS" $(SCAN_BAD)/cut_flush.log
	@echo "scan-flush-bad: the flush must fail on chains 1 and 2 of the swapped bank"
	$(call verilate,$(SCAN_BAD)/swap_obj,-DBANK_ALONE --top-module scan_flush_tb \
		$(CELL_MODELS) $(MACRO_MODELS) $(SCAN_BAD)/filter_bank_swap.v $(GATESIM_SCRIPTS)/scan_flush_tb.sv)
	$(call must_fail,$(SCAN_BAD)/swap_obj/sim +chains=$(SCAN_BAD)/good_bank_chains.txt,$(SCAN_BAD)/swap_flush.log)
	test "$$(grep -c FAILS $(SCAN_BAD)/swap_flush.log)" -eq 2
	grep -q "chain  1 FAILS" $(SCAN_BAD)/swap_flush.log
	grep -q "chain  2 FAILS" $(SCAN_BAD)/swap_flush.log
	@echo "scan-flush-bad: PASS, the trace failed on all three broken netlists and the flush on both it runs"

# MBIST through the TAP, clean with the project's macro models, then with one stuck bit
MBIST_WORK = $(GATESIM_WORK)/mbist
FAULT_MODELS = $(addprefix $(MBIST_WORK)/fault_models/,$(notdir $(MACRO_MODELS)))
mbist-gate: gatesim-netlists
	@echo "mbist-gate: building the clean simulation"
	$(call verilate,$(MBIST_WORK)/clean_obj,--x-initial unique --top-module mbist_gate_tb \
		$(CELL_MODELS) $(MACRO_MODELS) $(BANK_NETLIST) $(TOP_NETLIST) $(GATESIM_SCRIPTS)/mbist_gate_tb.sv)
	@echo "mbist-gate: clean run, every macro must pass"
	$(MBIST_WORK)/clean_obj/sim +verilator+rand+reset+2 +verilator+seed+1 | tee $(MBIST_WORK)/clean.log
	grep -q "mbist gate: PASS" $(MBIST_WORK)/clean.log
	@echo "mbist-gate: planting the fault"
	$(GATESIM_PYTHON) $(GATESIM_SCRIPTS)/plant_fault.py --models $(MACRO_MODELS) --index $(MBIST_FAULT_MACRO) \
		--address $(MBIST_FAULT_ADDRESS) --bit $(MBIST_FAULT_BIT) --out $(MBIST_WORK)/fault_models
	$(call verilate,$(MBIST_WORK)/fault_obj,--x-initial unique --top-module mbist_gate_tb \
		$(CELL_MODELS) $(FAULT_MODELS) $(BANK_NETLIST) $(TOP_NETLIST) $(GATESIM_SCRIPTS)/mbist_gate_tb.sv)
	@echo "mbist-gate: fault run, macro $(MBIST_FAULT_MACRO) alone must fail, at address $(MBIST_FAULT_ADDRESS)"
	$(MBIST_WORK)/fault_obj/sim +verilator+rand+reset+2 +verilator+seed+2 \
		+fault_index=$(MBIST_FAULT_MACRO) +fault_address=$(MBIST_FAULT_ADDRESS) | tee $(MBIST_WORK)/fault.log
	grep -q "mbist gate: PASS" $(MBIST_WORK)/fault.log
	@echo "mbist-gate: the fault run read against a clean expectation must fail"
	$(call must_fail,$(MBIST_WORK)/fault_obj/sim +verilator+rand+reset+2 +verilator+seed+3,$(MBIST_WORK)/fault_clean.log)
	grep -q "macro  *$(MBIST_FAULT_MACRO) done 1 fail 1 address $(MBIST_FAULT_ADDRESS) WRONG" $(MBIST_WORK)/fault_clean.log
	@echo "mbist-gate: PASS"

# Four-state reset from unknown flops, on the gate netlists
RESET_WORK = $(GATESIM_WORK)/reset
$(RESET_WORK)/reset_x.vvp: gatesim-netlists
	@echo "reset-x: compiling with Icarus"
	mkdir -p $(RESET_WORK)
	iverilog -g2012 -o $@ -s reset_x_tb $(CELL_MODELS) $(MACRO_MODELS) $(BANK_NETLIST) $(TOP_NETLIST) \
		$(GATESIM_SCRIPTS)/reset_x_tb.sv

reset-x: $(RESET_WORK)/reset_x.vvp
	@echo "reset-x: resets at their minimum lengths, then $(RESET_WATCH_CYCLES) core_clk cycles"
	vvp -n $< +watch=$(RESET_WATCH_CYCLES) | tee $(RESET_WORK)/reset_x.log
	grep -q "reset x: PASS" $(RESET_WORK)/reset_x.log

reset-x-bad: $(RESET_WORK)/reset_x.vvp
	@echo "reset-x-bad: without the core reset the check must fail"
	$(call must_fail,vvp -n $< +watch=50 +skip=core,$(RESET_WORK)/reset_x_bad.log)
	grep -q "after core reset req_ready" $(RESET_WORK)/reset_x_bad.log
	@echo "reset-x-bad: PASS, unknown outputs found"
