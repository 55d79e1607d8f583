# Block timing view and abstract

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 921 "Views are written one corner a session, not for $corner"
}

# Read the constraints, with the built tree once there is one
set placed [string match {3_*} $::env(VIEW_SOURCE)]
set ::clock_tree_built [expr {!$placed}]
source $::env(FLOW_SDC)

# Take the port drivers out, because the timing model would count the clock port's driver into every arc
set_drive 0 [all_inputs]

# Read the routed parasitics
if {[file exists $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
if {!$placed} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Record the mean register clock arrival, which the top's tree allows for at the block's clock pin
if {!$placed} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set latency [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_latency_$corner.txt w]
  puts $latency "$::env(DESIGN_NAME) [format %.1f [expr {$total / $count}]]"
  close $latency
  puts [format "Views: mean register clock arrival %.1f ps over %d registers" [expr {$total / $count}] $count]
}

# Write the corner's Liberty view, and the abstract once
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
puts "Views: $corner written from $::env(VIEW_SOURCE)"
