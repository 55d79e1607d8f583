# Top repair after the clock tree

# Split the clock wires longer than 50 um
# The TAP's data register spans the spine, and its leaf nets of up to 114 um read 114.9 ps of slew at TT after
# extraction in top-route-5 against 53.6 ps estimated, over the 60 ps limit.
repair_clock_nets -max_wire_length 50
detailed_placement

source $::env(FLOW_COMMON)/post_cts.tcl
