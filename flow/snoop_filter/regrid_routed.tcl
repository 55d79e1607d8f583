# Draw the top's grid again on a routed layout
# For a grid change above the signal layers only (the top routes its signals up to M7). It removes the supply wires
# and bump pins, draws the grid and bumps of flow/snoop_filter/pdn.tcl and bumps.tcl, and writes the layout back, so
# that the flow's finish stage fills and streams it out again. Run as an ORFS run script on 5_route.odb, for example:
#   make -C $FLOW_HOME DESIGN_CONFIG=.../flow/snoop_filter/config.mk ... RUN_SCRIPT=.../regrid_routed.tcl run
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

# Refuse a layout with signal wires on the grid's upper layers, which the new grid could short
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      if {$layer in {M8 M9}} {
        utl::error FLW 931 "Regrid: net [$net getName] is routed on $layer"
      }
    }
  }
}

# Remove the supply wires and the bump pins
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

# Draw the grid and the bumps again
source $::env(PDN_TCL)
pdngen
source $::env(POST_PDN_TCL)
write_db $::env(RESULTS_DIR)/5_route.odb
puts "Regrid: written"
