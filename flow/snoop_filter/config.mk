# Slice top flow settings

export DESIGN_NAME = snoop_filter
export DESIGN_NICKNAME = snoop_filter
include $(PROJECT_ROOT)/flow/common/asap7.mk
LEVEL_DIR = $(PROJECT_ROOT)/flow/snoop_filter
BANK_RESULTS = $(BANK_WORK)/results/asap7/filter_bank/base

# Synthesis
# The bank is hardened once and placed four times, so the top sees it as a black box with its abstract.
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/sf_pkg.sv \
                       $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv) \
                       $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv) \
                       $(wildcard $(PROJECT_ROOT)/rtl/bank/*.sv) \
                       $(PROJECT_ROOT)/rtl/macros/fakeram_256x128.v
export SYNTH_BLACKBOXES = filter_bank fakeram_256x128
# The common script, with the registers behind the home agent's ready kept out of clock gating
export SYNTH_SCRIPT = $(LEVEL_DIR)/synth.tcl
export SDC_FILE = $(PROJECT_ROOT)/constraints/snoop_filter_flow.sdc
export FLOW_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(BANK_RESULTS)/filter_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BANK_RESULTS)/filter_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BANK_RESULTS)/filter_bank_fast.lib

# Floorplan
-include $(WORK_HOME)/snoop_filter_floorplan.mk
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/bumps.tcl

# Scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = 16
# Each chain runs through its bank's chain first, from the scan input that the netlist already joins to the
# bank, so that the banks' scan inputs are the same in the synthesized and the final netlist
export SCAN_HEAD_BLOCKS = u_bank_0 u_bank_1 u_bank_2 u_bank_3
export SCAN_HEAD_CHAINS = 4
# The TAP's registers stay off the chains, so that the TAP keeps control of test
export SCAN_EXCLUDED_CLOCKS = tap_tck

# Layer parasitics
# Every stage that loads the design reads this file in place of the platform's setRC.tcl. The
# platform's SET_RC_TCL is not read by any flow script.
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/layer_rc.tcl

# Placement
# The spine has room to spare, and a lower density spreads the crossbars over more horizontal tracks.
export PLACE_DENSITY = 0.50
# The chains are stitched on the first placement, which global placement then reshapes, so they are cut
# and ordered again on the placed flops. The TAP's done synchronizers are gathered at the same point.
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/post_global_place.tcl
# Stand each register file this far from the spine's middle, beyond the core-channel pins
export REGFILE_OFFSET = 140
# Repair setup to 40 ps beyond zero, since the fitted layer values still read the worst path of top-route-4
# 36 ps faster than extraction (the pin via stacks of high-fanout nets, which a per-layer value cannot carry)
export SETUP_SLACK_MARGIN = 40
# Repair hold to 20 ps and slew to 35% inside the limit. In top-route-5 the extracted hold paths from ungated into
# gated registers read up to 33 ps worse than the estimate, and the long nets into the home agent's output buffers
# 43% slower (0.367 ns against the 0.32 ns limit).
export HOLD_SLACK_MARGIN = 20
export SLEW_MARGIN = 35

# Placed design gate
# The resets are asynchronous inputs, bounded by a maximum delay in place of an input delay
export ASYNC_INPUTS = core_rst_n ring_rst_n tap_trst_n

# Clock tree
# The top's clock nets keep no wider spacing, which the global route hook takes off the tree's roots. With the
# rule on half the tree's levels, global routing of the top spent a round of congestion iterations on each
# batch of ten clock nets whose rule it dropped to make room, and with the rule on the roots only, a round on
# each root net (26 rounds in 2.7 hours in top-route-2).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)}
# The banks' registers sit behind their own tree, whose mean arrival comes from the bank's slow view.
export MACRO_LATENCY_FILES = $(BANK_RESULTS)/filter_bank_latency_slow.txt
# Split the long clock wires before the common repair after the tree
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl

# Routing
# With the platform's capacity adjustment of 0.5 the spine's centre did not converge in four rounds of
# 20 iterations. The global route stage repairs slew, load and timing on the routed wires: trial J took the
# estimate from -27.4 to -2.2 ps and fixed 174 slew and 5 load violations, with no overflow.
export ROUTING_LAYER_ADJUSTMENT = 0.3
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_global_route.tcl
# Skip the global route stage's antenna repair, which left no routes for the parasitics that follow it once
# the route kept some overflow. The platform has no diode cell, the trials found no antenna violation at
# global routing, and detailed routing still checks antennas.
export SKIP_ANTENNA_REPAIR = 1
# Bound detailed routing, so that a congested top still reaches GDS and shows its markers at sign-off
export DETAILED_ROUTE_END_ITERATION = 24

# GDS
export ADDITIONAL_GDS = $(BANK_RESULTS)/6_final.gds

# Final report
# M8 and M9 have no resistance in the platform, which stops the drop analysis (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/layer_rc.tcl
