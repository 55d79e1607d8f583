# Shared ASAP7 settings

export PLATFORM = asap7
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_COMMON)/synth.tcl
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1250
export CLOCK_GATE_MIN_FLOPS = 8
export GDS_ALLOW_EMPTY = fake.*

# Analysis corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Placement
# Leave a fifth of the slew and load limits, which routed parasitics took up on long nets (0.335 ns against 0.32)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/post_place.tcl

# Clock tree
export PRE_CTS_TCL = $(FLOW_COMMON)/pre_cts.tcl
export MACRO_CLOCK_PINS = clk wclk rclk core_clk
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl

# Reports
export SKIP_REPORT_METRICS = 1
