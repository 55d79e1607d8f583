name,figure,value
filter_bank,bench_bank_lookups_per_kcycle,499
filter_bank,bench_idle_end_ns,6917
filter_bank,bench_idle_start_ns,1917
filter_bank,bench_pairing_change_cycles,559
filter_bank,bench_window_end_ns,9416
filter_bank,bench_window_start_ns,5666
filter_bank,cell_area_um2,2260.99
filter_bank,core_area_um2,14308.2
filter_bank,die_area_um2,14844.8
filter_bank,excepted_endpoints,0
filter_bank,exceptions,9
filter_bank,hold_slack_ns,0.011615
filter_bank,period_ns,1.25
filter_bank,power_mw,31.7957
filter_bank,setup_slack_ns,0.092746
filter_bank,synth_cells,15468
filter_bank,timed_endpoints,14052
filter_bank,wire_length_um,160384
snoop_filter,bench_bank_lookups_per_kcycle,499
snoop_filter,bench_idle_end_ns,6917
snoop_filter,bench_idle_start_ns,1917
snoop_filter,bench_pairing_change_cycles,559
snoop_filter,bench_window_end_ns,9416
snoop_filter,bench_window_start_ns,5666
snoop_filter,cell_area_um2,9910
snoop_filter,core_area_um2,93177.4
snoop_filter,die_area_um2,95946.9
snoop_filter,excepted_endpoints,7976
snoop_filter,exceptions,51
snoop_filter,hold_slack_ns,0.010631
snoop_filter,max_delays_ns,51.25
snoop_filter,period_ns,1.25
snoop_filter,power_mw,155.724
snoop_filter,setup_slack_ns,0
snoop_filter,synth_cells,51298
snoop_filter,timed_endpoints,83247
snoop_filter,wire_length_um,798624
