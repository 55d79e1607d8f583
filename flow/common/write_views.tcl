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

# Take the port drivers and loads out, because the timing model would count the clock port's driver into every arc,
# and the output loads twice: once in the arrival that it writes and again along the load axis of each table.
# With the 10 fF loads of the constraints, the bank's fast view of bank-route-3 gave 284.7 ps from core_clk to
# result_opcode[1] at its smallest load against 270.6 ps without them.
set_drive 0 [all_inputs]
set_load 0 [all_outputs]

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
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $view

# Give the fast view the earliest clock-to-output delays
# The timing model writes each clocked output's latest arrival, also at the fast corner, where the top checks hold.
# The bank's fast view of bank-route-3 gave 284.7 ps from core_clk to result_opcode[1] (with the port loads above)
# against an earliest arrival of 260.5 ps, and hid 24 ps of hold into the top's result stage, which flat timing of
# top-route-7 found (-5.4 ps). Each clocked arc of the fast view is moved by its output's earliest arrival less its
# latest, measured at the output's driver as the model measures: without derates and port delays. Setup is closed
# at the slow corner, whose view keeps the latest arrivals.
if {$corner eq "fast"} {
  unset_timing_derate
  set_false_path -from [all_inputs -no_clocks]
  set shifts [dict create]
  foreach port [get_ports -quiet * -filter "direction == output"] {
    set name [get_full_name $port]
    set drivers [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      continue
    }
    foreach edge {rise fall} {
      set early [get_property $drivers arrival_min_$edge]
      set late [get_property $drivers arrival_max_$edge]
      if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e6} {
        dict set shifts $name $edge [expr {$early - $late}]
      }
    }
  }
  set source [open $view]
  set lines [split [read $source] "\n"]
  close $source
  set pin ""
  set type ""
  set table ""
  set moved 0
  set largest 0.0
  set output {}
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table ""
    } elseif {$table ne "" && $type in {rising_edge falling_edge} && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head body tail]} {
      if {![dict exists $shifts $pin $table]} {
        utl::error FLW 922 "Views: no earliest arrival for the clocked output $pin ($table)"
      }
      set shift [dict get $shifts $pin $table]
      set largest [expr {min($largest, $shift)}]
      set line "$head[join [lmap value [split $body ,] {format %.5f [expr {[string trim $value] + $shift}]}] {,  }]$tail"
      set table ""
      incr moved
    }
    lappend output $line
  }
  if {$moved == 0} {
    utl::error FLW 923 "Views: no clocked output arc found in $view"
  }
  set sink [open $view w]
  puts -nonewline $sink [join $output "\n"]
  close $sink
  puts [format "Views: %d clocked output tables of the fast view moved to the earliest arrival, by up to %.1f ps" $moved $largest]
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
puts "Views: $corner written from $::env(VIEW_SOURCE)"
