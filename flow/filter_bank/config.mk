# Bank partition flow settings

export DESIGN_NAME = filter_bank
export DESIGN_NICKNAME = filter_bank
include $(PROJECT_ROOT)/flow/common/asap7.mk
LEVEL_DIR = $(PROJECT_ROOT)/flow/filter_bank

# Synthesis
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/sf_pkg.sv \
                       $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv) \
                       $(wildcard $(PROJECT_ROOT)/rtl/bank/*.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/filter_bank_flow.sdc
export FLOW_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan
# The outline comes from the synthesized cell area, written by floorplan.py after synthesis.
-include $(WORK_HOME)/filter_bank_floorplan.mk
export BANK_UTILIZATION = 0.54
export BANK_ASPECT = 1.6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = 4

# Placement
export PLACE_DENSITY = 0.62
