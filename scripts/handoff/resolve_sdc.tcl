# Resolved constraints of one mode

set mode $::env(HANDOFF_MODE)
puts "handoff: resolving the $mode constraints on the final netlist"

# Read the slow corner and the final netlist, with the bank as its timing view
foreach library [split [string trim [read [open $::env(HANDOFF_LIBS)]]]] {
  read_liberty $library
}
read_liberty $::env(HANDOFF_BANK_LIB)
read_verilog $::env(HANDOFF_TOP_NETLIST)
link_design snoop_filter
read_spef $::env(HANDOFF_TOP_SPEF)

# Constrain the mode as sign-off does, after the tree, or read the resolved file back
if {$::env(HANDOFF_STEP) eq "resolve"} {
  set ::clock_tree_built 1
  source $::env(HANDOFF_SDC)

  # Write the constraints with every reference resolved to a pin of the final netlist
  write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)
  puts "handoff: $mode written to $::env(HANDOFF_OUT)"
} else {
  read_sdc $::env(HANDOFF_OUT)
}

# Report the worst slack, which both files must give alike
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
puts [format "SLACK %s setup %.4f hold %.4f" $::env(HANDOFF_STEP) [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
