# Physical design flow targets

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
BANK_WORK = $(PROJECT_ROOT)/build/flow_bank
TOP_WORK = $(PROJECT_ROOT)/build/flow_top

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command line. DFFHQx4 has no scan twin.
BARRED_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

BANK_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/filter_bank/config.mk \
	PROJECT_ROOT=$(PROJECT_ROOT) WORK_HOME=$(BANK_WORK) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(BARRED_CELLS)"
TOP_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/snoop_filter/config.mk \
	PROJECT_ROOT=$(PROJECT_ROOT) WORK_HOME=$(TOP_WORK) BANK_WORK=$(BANK_WORK) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(BARRED_CELLS)"
BANK_RESULTS = $(BANK_WORK)/results/asap7/filter_bank/base
TOP_RESULTS = $(TOP_WORK)/results/asap7/snoop_filter/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/snoop_filter/base

.PHONY: bank-synth bank-floorplan bank-place bank-image bank-abstract bank-views bank-cts bank-route bank-final top-synth top-floorplan top-place top-cts top-route top-eco top-final top-views ci-bank-place

# Synthesize the bank and size its outline
bank-synth:
	@echo "flow: bank synthesis"
	$(PYTHON) $(PROJECT_ROOT)/scripts/stage_stamp.py bank $(BANK_WORK) $(BANK_WORK)
	$(BANK_MAKE) synth
	$(PYTHON) $(PROJECT_ROOT)/flow/common/floorplan.py bank $(BANK_RESULTS)/1_2_yosys.v $(BANK_WORK)/filter_bank_floorplan.mk

# Floorplan the bank
bank-floorplan: bank-synth
	@echo "flow: bank floorplan"
	$(BANK_MAKE) floorplan

# Place the bank
bank-place: bank-floorplan
	@echo "flow: bank placement"
	$(BANK_MAKE) place
	$(BANK_MAKE) FLOW_SDC=$(PROJECT_ROOT)/constraints/filter_bank_flow.sdc \
		RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/placed_report.tcl run
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py bank $(BANK_WORK)

# Bank from a clean folder through global placement, as CI runs it
ci-bank-place:
	rm -rf $(BANK_WORK)
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile bank-place

# Abstract of the placed bank for the top
bank-abstract: bank-final

# Write the bank's views, one corner a session, so that the fast view keeps fast delays
BANK_VIEW_SOURCE ?= 6_final
bank-views:
	@echo "flow: bank views from $(BANK_VIEW_SOURCE)"
	for corner in slow fast typical; do \
	  $(BANK_MAKE) CORNERS=$$corner VIEW_SOURCE=$(BANK_VIEW_SOURCE) FLOW_SDC=$(PROJECT_ROOT)/constraints/filter_bank_flow.sdc \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner run; \
	done
	grep -q "Views: typical written" $(BANK_WORK)/logs/asap7/filter_bank/base/views_typical.log

# Build the bank's clock tree
bank-cts: bank-place
	@echo "flow: bank clock tree"
	$(BANK_MAKE) cts

# Route the bank
bank-route: bank-cts
	@echo "flow: bank routing"
	$(BANK_MAKE) route

# Fill, extract and stream out the bank, then write its views
# The stream-out always runs again in the platform's makefile and dates the GDS anew, so it runs only when the
# stage stamps have removed the GDS, and a signed-off layout keeps its bytes
bank-final: bank-route
	@echo "flow: bank final"
	if [ ! -f $(BANK_RESULTS)/6_final.gds ]; then $(BANK_MAKE) finish; fi
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile bank-views BANK_VIEW_SOURCE=6_final
	$(PYTHON) $(PROJECT_ROOT)/flow/common/layout_picture.py $(BANK_RESULTS)/6_final.odb $(BANK_WORK)/filter_bank_final.png

# Synthesize the top with the bank as a black box
top-synth:
	@echo "flow: top synthesis"
	$(PYTHON) $(PROJECT_ROOT)/scripts/stage_stamp.py top $(TOP_WORK) $(BANK_WORK)
	$(TOP_MAKE) synth

# Size the top from its netlist and the bank's outline, then floorplan it
top-floorplan: top-synth bank-abstract
	@echo "flow: top floorplan"
	$(PYTHON) $(PROJECT_ROOT)/scripts/stage_stamp.py top $(TOP_WORK) $(BANK_WORK)
	$(PYTHON) $(PROJECT_ROOT)/flow/common/floorplan.py top $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/snoop_filter_floorplan.mk $(BANK_WORK)/filter_bank_floorplan.mk
	$(TOP_MAKE) floorplan

# Place the top
top-place: top-floorplan
	@echo "flow: top placement"
	$(TOP_MAKE) place
	$(TOP_MAKE) FLOW_SDC=$(PROJECT_ROOT)/constraints/snoop_filter_flow.sdc \
		RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/placed_report.tcl run
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py top $(TOP_WORK)

# Build the top's clock tree
top-cts: top-place
	@echo "flow: top clock tree"
	$(TOP_MAKE) cts

# Route the top
top-route: top-cts
	@echo "flow: top routing"
	$(TOP_MAKE) route

# Repair timing and slew on the routed top's extracted wires, and route the changed nets again
# The ECO starts from the filled route each time, and the stream-out follows its result. The wires are extracted
# in a session ahead of the repair, which must not see the extractor's re-encoded wires.
top-eco: top-route
	@echo "flow: top route ECO"
	$(PYTHON) $(PROJECT_ROOT)/scripts/stage_stamp.py top $(TOP_WORK) $(BANK_WORK)
	# A pass counts as done when its database exists and its log has the figures after the route, so that a
	# pass stopped during its last extraction runs again
	first=0; [ -f $(TOP_RESULTS)/6_0_eco.odb ] || first=2; \
	if [ $$first -eq 0 ]; then $(PYTHON) $(PROJECT_ROOT)/scripts/eco_result.py $(TOP_LOGS)/6_0_eco.log > /dev/null || first=$$?; fi; \
	if [ $$first -eq 2 ]; then \
	  $(TOP_MAKE) ECO_STEP=extract \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=6_0_eco_extract run; \
	  $(TOP_MAKE) FLOW_SDC=$(PROJECT_ROOT)/constraints/snoop_filter_flow.sdc \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=6_0_eco run; \
	  rm -f $(TOP_RESULTS)/6_0_eco2* $(TOP_RESULTS)/6_0_eco3*; \
	fi
	# A second pass from the first one's result, on its extracted wires
	# The first pass's new wires are extracted only at its end, so its last buffers are chosen on estimates.
	# The second pass leaves out repair_design, whose wire-load timing chose those buffers: with it, the second
	# pass on the placed-timing rebuild added a buffer pair whose routed load read 429.9 ps against 320 ps.
	# It always runs, because the core_clk port skew and the clock slew, which it also repairs, are not among
	# the first pass's figures.
	# A last step (final_eco.tcl) connects the supply pins of kept cells and speeds the clock paths of late port
	# registers by threshold swaps, with no cell moved and no net routed again; it runs when its log has no result.
	first=0; $(PYTHON) $(PROJECT_ROOT)/scripts/eco_result.py $(TOP_LOGS)/6_0_eco.log || first=$$?; \
	if [ $$first -eq 2 ]; then exit 1; fi; \
	second=0; [ -f $(TOP_RESULTS)/6_0_eco2.odb ] || second=2; \
	if [ $$second -eq 0 ]; then $(PYTHON) $(PROJECT_ROOT)/scripts/eco_result.py $(TOP_LOGS)/6_0_eco2.log > /dev/null || second=$$?; fi; \
	if [ $$second -eq 2 ]; then \
	  $(TOP_MAKE) ECO_STEP=extract ECO_INPUT=6_0_eco ECO_STEM=6_0_eco2 \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=6_0_eco2_extract run; \
	  $(TOP_MAKE) FLOW_SDC=$(PROJECT_ROOT)/constraints/snoop_filter_flow.sdc ECO_INPUT=6_0_eco ECO_STEM=6_0_eco2 \
	    ECO_REPAIRS="slew skew setup hold" \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=6_0_eco2 run; \
	  rm -f $(TOP_RESULTS)/6_0_eco3*; \
	fi; \
	second=0; $(PYTHON) $(PROJECT_ROOT)/scripts/eco_result.py $(TOP_LOGS)/6_0_eco2.log || second=$$?; \
	if [ $$second -eq 2 ]; then exit 1; fi; \
	if [ ! -f $(TOP_RESULTS)/6_0_eco3.odb ] || ! grep -q "^Final ECO: written 6_0_eco3" $(TOP_LOGS)/6_0_eco3.log; then \
	  $(TOP_MAKE) FLOW_SDC=$(PROJECT_ROOT)/constraints/snoop_filter_flow.sdc ECO_INPUT=6_0_eco2 ECO_STEM=6_0_eco3 \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/final_eco.tcl RUN_LOG_NAME_STEM=6_0_eco3 run; \
	fi; \
	grep -q "^Final ECO: written 6_0_eco3" $(TOP_LOGS)/6_0_eco3.log; \
	grep "^Final ECO: [0-9]* supply pins\|^Final ECO: port skew" $(TOP_LOGS)/6_0_eco3.log; \
	result=6_0_eco3; \
	if ! cmp -s $(TOP_RESULTS)/$$result.odb $(TOP_RESULTS)/5_route.odb; then \
	  rm -f $(TOP_RESULTS)/6_1_* $(TOP_RESULTS)/6_final*; \
	  cp $(TOP_RESULTS)/$$result.odb $(TOP_RESULTS)/5_route.odb; \
	fi

# Fill, extract and stream out the top with the banks' layout
top-final: top-eco
	@echo "flow: top final"
	if [ ! -f $(TOP_RESULTS)/6_final.gds ]; then $(TOP_MAKE) finish; fi
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile top-views
	$(PYTHON) $(PROJECT_ROOT)/flow/common/layout_picture.py $(TOP_RESULTS)/6_final.odb $(TOP_WORK)/snoop_filter_final.png

# Write the top's views for chip integration, one corner a session
top-views:
	@echo "flow: top views"
	for corner in slow fast typical; do \
	  $(TOP_MAKE) CORNERS=$$corner VIEW_SOURCE=6_final FLOW_SDC=$(PROJECT_ROOT)/constraints/snoop_filter_flow.sdc \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner run; \
	done
	grep -q "Views: typical written" $(TOP_WORK)/logs/asap7/snoop_filter/base/views_typical.log

# Picture of the placed bank
bank-image:
	@echo "flow: bank layout picture"
	$(PYTHON) $(PROJECT_ROOT)/flow/common/layout_picture.py $(BANK_RESULTS)/3_place.odb $(BANK_WORK)/filter_bank_placed.png
