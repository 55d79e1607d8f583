# Bank flow constraints

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the directory macros by 10% because their Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set core_reference [at_mean_arrival core_clk]

# Lookup interface from the issue registers under the pins
set_input_delay {*}$core_reference -max 150 [get_ports {bank_reset issue_slot lookup_*}]
set_input_delay {*}$core_reference -min 0 [get_ports {bank_reset issue_slot lookup_*}]

# Configuration and MBIST start come from the central registers of the top, across the spine
set_input_delay {*}$core_reference -max 300 [get_ports {cfg_* mbist_start}]
set_input_delay {*}$core_reference -min 0 [get_ports {cfg_* mbist_start}]

# Test controls come from west-edge ports of the top: 40% of the period outside plus the spine
set_input_delay {*}$core_reference -max 700 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_en test_mode}]

# Lookup results to the result registers under the pins
set_output_delay {*}$core_reference -max 150 [get_ports result_*]
set_output_delay {*}$core_reference -min -30 [get_ports result_*]

# Status to the central sequencer and MBIST status registers of the top
set_output_delay {*}$core_reference -max 300 [get_ports {busy mbist_done* mbist_fail*}]
set_output_delay {*}$core_reference -min -30 [get_ports {busy mbist_done* mbist_fail*}]

# Scan chains
# Stated against the falling edge because the top's lockup latch ahead of scan_in opens when the clock falls.
set_input_delay {*}$core_reference -clock_fall -max 150 [get_ports scan_in*]
set_input_delay {*}$core_reference -clock_fall -min 0 [get_ports scan_in*]
# Give scan_out the rest of the cycle only in the flow, because the lockup latch ahead of it launches on the
# falling edge. Its gate with scan_en stops the path in every mode but shift, where the period is 10 ns.
set_output_delay {*}$core_reference -max 100 [get_ports scan_out*]
set_output_delay {*}$core_reference -min -30 [get_ports scan_out*]
