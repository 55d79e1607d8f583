# Top set-up after global placement

set block [ord::get_db_block]

# Gather the MBIST done synchronizers beside the TAP's state registers
# Global placement spreads them under the banks whose done bits they sample, and the tap_tck tree then
# reaches across the spine. Their D inputs are asynchronous and bounded by a maximum delay, so the longer
# D wires cost no timing.
set x_sum 0
set y_sum 0
set anchors 0
foreach inst [$block getInsts] {
  if {[string match {u_tap.tap_state*} [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
    incr anchors
  }
}
set synchronizers [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match {u_tap.u_done_sync.*} [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {$anchors > 0 && $synchronizers ne {}} {
  set x_centre [expr {$x_sum / $anchors}]
  set y_centre [expr {$y_sum / $anchors}]
  set row [[lindex [$block getRows] 0] getSite]
  set row_height [$row getHeight]
  set columns 6
  set index 0
  foreach name $synchronizers {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x_centre + ($index % $columns - $columns / 2) * $width}] \
      [expr {$y_centre + ($index / $columns) * $row_height}]
    incr index
  }
  puts "TAP: [llength $synchronizers] done synchronizers moved beside $anchors state registers"
}

# Size up the root clock gate, which drives the whole gated tree of the top
# The wrapper's ICGx1 drove its 45 um net at 0.297 ns of slew at SS in top-route-5 and put the gated registers
# 80 ps behind the ungated ones after extraction, against the estimate that the tree was balanced on.
set root_gate [$block findInst u_root_gate.u_icg]
if {$root_gate ne "NULL"} {
  $root_gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
  puts "Clock tree: root gate sized to [[$root_gate getMaster] getName]"
}

# Order the scan chains on the placed flops
source $::env(FLOW_COMMON)/scan_order.tcl
