# Timing repair on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The first pass starts from the filled route; a second pass starts from the first one's result
set eco_input 5_3_fillcell
set eco_stem 6_0_eco
if {[env_var_exists_and_non_empty ECO_INPUT]} {
  set eco_input $::env(ECO_INPUT)
}
if {[env_var_exists_and_non_empty ECO_STEM]} {
  set eco_stem $::env(ECO_STEM)
}
read_db $::env(RESULTS_DIR)/$eco_input.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# Extract the routed wires in a session of their own
# OpenRCX re-encodes the wire of every net it extracts, with junctions and chained vias. The detailed router reads
# the re-encoded wires of the nets that keep their routing as different shapes, and its first pass over them
# reported 1.5 million violations. The repair session therefore reads the parasitics and leaves the wires as routed.
if {[env_var_equals ECO_STEP extract]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/${eco_stem}_before.spef
  exit
}

# Read the parasitics before the constraints, as sign-off does
# The port budgets count from the register nearest the mean clock arrival, which the constraints choose when
# they are read. Chosen before the parasitics, on top-route-10 that register was clocked about 60 ps after
# the mean of the extracted tree, and every port path read 60 ps worse than at sign-off.
read_spef $::env(RESULTS_DIR)/${eco_stem}_before.spef
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "Route ECO: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations"
report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/${eco_stem}_before_electrical.rpt

# Rename each net that has a port's name but not its port, which the netlist writer would join to the port
# The chain stitch of top-route-3 left the banks' scan outputs on nets named after the scan_out ports.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && ([$bterm getNet] eq "NULL" || [[$bterm getNet] getId] != [$net getId])} {
    set new_name "[string map {\[ _ \] {}} $name]_inner"
    $net rename $new_name
    puts "Route ECO: net $name renamed $new_name"
  }
}

# Find the nets whose wire ends flush on a pin at a gcell edge
# The detailed router splits its wires at the edges of its routing windows and cuts such ends flush. Read back
# in a new session, a flush end on a pin counts as a pin connection, and a window that holds that end but none
# of the pin's access points stops the router (DRT-1231, as on net12980 of top-route-3). Such nets are routed
# again with the changed ones. The wires are decoded here, before the repair edits any net.
set grid [$block getGCellGrid]
set edges [dict create]
foreach x [$grid getGridX] {
  dict set edges x$x 1
}
foreach y [$grid getGridY] {
  dict set edges y$y 1
}
set decoder [odb::dbWireDecoder]
set split_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set ends {}
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y ext
      if {$ext == 0 && ([dict exists $edges x$x] || [dict exists $edges y$y])} {
        lappend ends $x $y
      }
    }
  }
  set on_pin 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    foreach {x y} $ends {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set on_pin 1
      }
    }
  }
  if {$on_pin} {
    lappend split_nets [$net getName]
  }
}
puts "Route ECO: [llength $split_nets] nets with a flush wire end on a pin at a gcell edge"

# Note each cell's master, so that only new and resized cells move
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted wires
remove_fillers
global_route -start_incremental
# Choose the repairs: design (slew and load), setup and hold by default
# A setup repair that buffers or clones adds nets that are timed by estimate, which left setup and hold worse on
# top-route-4, so the setup repair here only swaps threshold voltages, sizes cells and swaps pins, and adds no
# net. Slew, load and hold alone took a copy of top-route-5 from -17.9 to +10.3 ps of hold and from 5 slew
# violations to none, with setup -36.9 to -37.6 ps on the flow's constraints.
set repairs {design setup hold}
if {[env_var_exists_and_non_empty ECO_REPAIRS]} {
  set repairs $::env(ECO_REPAIRS)
}
puts "Route ECO: repairs $repairs"

# Split the long clock wires, which left the TAP clock's sinks at up to 166 ps of slew at TT in top-route-3
if {"clock" in $repairs} {
  repair_clock_nets -max_wire_length 50
}
# "slew" alone repairs only the slews that the extracted wires show, and leaves out repair_design, which times
# every net here by wire load model
if {"design" in $repairs} {
  repair_design_helper
}
# The pass that repairs on extracted wires alone ("slew") also sizes up the scan flops that drive a slow load and
# splits a slow clock net whose driver is already the strongest buffer
set extracted_pass [expr {"slew" in $repairs}]
if {"design" in $repairs || "slew" in $repairs} {
  source $::env(FLOW_COMMON)/slew_eco.tcl
}
# Delay the early clock-gated groups of core_clk port registers
if {"skew" in $repairs} {
  source $::env(FLOW_COMMON)/skew_eco.tcl
}
if {"setup" in $repairs} {
  set setup_margin 10
  if {[env_var_exists_and_non_empty ECO_SETUP_MARGIN]} {
    set setup_margin $::env(ECO_SETUP_MARGIN)
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
}
if {"hold" in $repairs} {
  set hold_margin 10
  if {[env_var_exists_and_non_empty ECO_HOLD_MARGIN]} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
  }
  # The pass on extracted wires asks 10 ps more hold of the registers that capture from the banks' outputs within
  # 30 ps of hold slack. The top alone times the banks by their fast views, and flat timing of top-route-12 found
  # these paths up to about 8 ps tighter: +1.6 ps at the result stage's snoop_unique[3] from bank 3, and +2.8 ps
  # at owner_valid[2] from bank 2, which the first pass's result read at +10.6 ps. A margin of 20 ps on every
  # path instead inserted 1,110 hold buffers and left setup at -18.4 ps (run record top-eco-hold-trial).
  if {$extracted_pass} {
    set bank_outputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == filter_bank" *] \
                        -filter "direction == output"]
    set captures {}
    foreach path [find_timing_paths -from $bank_outputs -path_delay min -group_path_count 10000 \
                    -endpoint_path_count 1 -slack_max [expr {$hold_margin + 20}]] {
      set endpoint [get_property $path endpoint]
      if {[get_property $endpoint is_port]} {
        continue
      }
      foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
          lappend captures $pin
        }
      }
    }
    if {[llength $captures] == 0} {
      utl::error FLW 931 "Route ECO: no register captures from the banks' outputs"
    }
    set_clock_uncertainty -hold 18 $captures
    puts "Route ECO: [llength $captures] registers that capture from the banks' outputs keep 10 ps more hold"
  }
  repair_timing -hold -hold_margin $hold_margin -verbose
}

# Legalize the new and resized cells only
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
puts "Route ECO: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Route the changed nets again
# The global router takes the wires off its dirty nets itself and returns their tracks. A wire destroyed here
# beforehand stays counted as a blockage in its grid. -allow_congestion keeps overflow from stopping the ECO, as
# pre_global_route.tcl does for the flow's own incremental routes.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Catch any changed net that the router did not see
set stale 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stale
    }
  }
}

# Take the wires off the nets with flush ends on pins
foreach name $split_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Count the nets left to route
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
puts "Route ECO: $unrouted nets to route again, $stale of them left wired by the global router"

# Detailed routing with the flow's own arguments
# Nets that keep their wires are marked as routed, so the first three passes route only the nets without wires.
set route_args [list -output_drc $::env(REPORTS_DIR)/${eco_stem}_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -drc_report_iter_step 5 -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route {*}$route_args
if {![design_is_routed]} {
  error "Route ECO: the design has unrouted nets"
}

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/$eco_stem.odb

# Report on the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$eco_stem.spef
read_spef $::env(RESULTS_DIR)/$eco_stem.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "Route ECO: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations"
report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/${eco_stem}_electrical.rpt
