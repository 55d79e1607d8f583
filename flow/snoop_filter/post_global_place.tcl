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

# Gather the home agent's side of the completion queue under the home agent's channel
# home_ready loads the completion output register and steps the queue's pointers and count within the
# cycle, with 535 ps inside the port budget. Global placement puts these registers beside the queue's
# entries at the east end of the spine, about 110 um east of the channel that carries the home agent's
# wires down between banks 1 and 2, and the path then missed by 44 ps after global routing. The cells that
# home_ready reaches before a register, those registers, and the gates from registers to the home agent's
# outputs move under the channel with their spread scaled to a quarter; detailed placement then legalizes
# them. The port buffers stay by their pins.
set micron [$block getDbUnitsPerMicron]
set home_port [$block findBTerm home_ready]
set bank_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "filter_bank"} {
    set y [lindex [$inst getLocation] 1]
    if {$bank_bottom eq "" || $y < $bank_bottom} {
      set bank_bottom $y
    }
  }
}
if {$home_port ne "NULL" && $bank_bottom ne ""} {
  set home_x [expr {([[$home_port getBBox] xMin] + [[$home_port getBBox] xMax]) / 2}]
  set seen [dict create]
  set cone {}
  set nets [list [$home_port getNet]]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set seen $name 1
      set master [[$inst getMaster] getName]
      if {![string match input* $name] && ![string match output* $name]} {
        lappend cone $inst
      }
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  # The gates between those registers and the home agent's outputs go with them
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match home_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
      lappend nets [$bterm getNet]
    }
  }
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[dict exists $seen $name] || [[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]} {
        continue
      }
      dict set seen $name 1
      if {![string match input* $name] && ![string match output* $name]} {
        lappend cone $inst
      }
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
          lappend nets [$in getNet]
        }
      }
    }
  }
  if {[llength $cone] > 0 && [llength $cone] < 1000} {
    set x_sum 0
    set y_sum 0
    foreach inst $cone {
      lassign [$inst getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    set x_mean [expr {$x_sum / [llength $cone]}]
    set y_mean [expr {$y_sum / [llength $cone]}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set y_target [expr {$bank_bottom - 20 * $row_height}]
    set y_floor [expr {[[$block getCoreArea] yMin] + $row_height}]
    set y_ceiling [expr {$bank_bottom - 2 * $row_height}]
    foreach inst $cone {
      lassign [$inst getLocation] x y
      set x_new [expr {round($home_x + 0.25 * ($x - $x_mean))}]
      set y_new [expr {round($y_target + 0.25 * ($y - $y_mean))}]
      set y_new [expr {min(max($y_new, $y_floor), $y_ceiling)}]
      $inst setLocation $x_new $y_new
    }
    puts [format "Home agent: %d cells moved from (%.1f, %.1f) to (%.1f, %.1f) um" [llength $cone] \
      [expr {double($x_mean) / $micron}] [expr {double($y_mean) / $micron}] [expr {double($home_x) / $micron}] \
      [expr {double($y_target) / $micron}]]
  } else {
    utl::error FLW 942 "The home_ready cone holds [llength $cone] cells"
  }
}

# Order the scan chains on the placed flops
source $::env(FLOW_COMMON)/scan_order.tcl
