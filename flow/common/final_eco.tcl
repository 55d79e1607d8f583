# Last ECO on the routed top, after the route ECO: supply pins and late core_clk port registers
# Neither repair moves a cell or a wire, so no net is routed again and the route ECO's extraction still holds.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set eco_input $::env(ECO_INPUT)
set eco_stem $::env(ECO_STEM)
read_db $::env(RESULTS_DIR)/$eco_input.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Supply pins
# A cell that is kept from the resizer (do not touch) is skipped by global_connect, so the post-tree script's hold
# buffers ahead of the entry latches (scan_entry_hold_*) were placed and routed with their VDD and VSS pins on no
# net, which sign-off's grid check found on top-route-14. Every kept cell is released for one global_connect and
# kept again.
proc supply_pins_off_net {block} {
  set off 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr off
      }
    }
  }
  return $off
}
set before [supply_pins_off_net $block]
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
set after [supply_pins_off_net $block]
puts "Final ECO: $before supply pins on no net before, $after after, [llength $kept] kept cells released for the connection"
if {$after != 0} {
  utl::error FLW 941 "Final ECO: $after supply pins are still on no net"
}

# Late core_clk port registers
# Sign-off bounds each core_clk port register's clock latency to 62.5 ps from the mean of the clock's registers,
# with the latency taken, as the constraints' clock_arrival helper takes it, at the register's active edge and
# midway between its earliest and latest arrival. A negative latch is counted at the falling edge, which the tree
# delivers later than the rising one. The route ECO's skew repair delays early groups only and leaves the scan
# ports out, so the entry lockup latches behind scan_in stayed late: on top-route-14 latches 0 to 3 read 67.2 ps
# after the mean at SS. Here each port register later than the aim gets the buffers of its clock path swapped to
# the fastest threshold voltage of the same footprint, from its leaf upward, one buffer per register a round,
# while no port register ends earlier than the aim.
read_spef $::env(RESULTS_DIR)/$eco_input.spef
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set late_aim 52.0
set late_clock core_clk

# The registers on port paths: those that a functional input or scan_in reaches, and those that drive a
# functional output. scan_en, which reaches every scan flop, the scan outputs, which scan_en gates off outside
# shift, and the test, reset, ring and TAP ports are left out, as in the skew repair.
set left_out {scan_en scan_out* test_mode *_rst_n tap_* ring_*}
proc final_port_kept {name left_out} {
  foreach pattern $left_out {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}
proc final_walk {nets forward} {
  set found {}
  set seen [dict create]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        lappend found $inst
        continue
      }
      foreach other [$inst getITerms] {
        if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL" &&
            ![[$other getNet] isSpecial]} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $found
}
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {![final_port_kept [$bterm getName] $left_out] || [$bterm getNet] eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {core_clk ring_clk tap_tck}} {
    lappend inputs [$bterm getNet]
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    lappend outputs [$bterm getNet]
  }
}
set port_insts [dict create]
foreach inst [concat [final_walk $inputs 1] [final_walk $outputs 0]] {
  dict set port_insts [$inst getName] $inst
}

# Latencies of the clock's registers at the slow corner, and their mean
proc final_latencies {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set corner [expr {[dict exists $means slow] ? "slow" : [lindex [dict keys $means] 0]}]
  set mean [dict get $means $corner]
  set found [dict create]
  dict for {pin corners} $pins {
    if {[dict exists $corners $corner]} {
      dict set found [sta::sta_to_db_pin $pin] [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  return [list $found [expr {$mean * 1e12}]]
}
# Port registers' latencies, keyed by their database clock pins
proc final_port_latencies {clock port_insts} {
  lassign [final_latencies $clock] all mean
  set ports [dict create]
  dict for {iterm latency} $all {
    if {$iterm ne "NULL" && [dict exists $port_insts [[$iterm getInst] getName]]} {
      dict set ports $iterm $latency
    }
  }
  return [list $ports $mean]
}
proc final_spread {ports mean} {
  set latest -1e9
  set earliest 1e9
  dict for {iterm latency} $ports {
    set latest [expr {max($latest, $latency - $mean)}]
    set earliest [expr {min($earliest, $latency - $mean)}]
  }
  return [list $latest $earliest]
}

# The buffers on a clock pin's path, from its leaf upward
proc final_clock_buffers {iterm} {
  set buffers {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend buffers $inst
    set iterm [$inst findITerm A]
  }
  return $buffers
}

# The same buffer at the fastest threshold voltage, or nothing
proc final_faster {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem vt]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${stem}SL]
  if {$master eq "NULL"} {
    return ""
  }
  return ${stem}SL
}

lassign [final_port_latencies $late_clock $port_insts] ports mean
lassign [final_spread $ports $mean] latest earliest
puts [format "Final ECO: %d %s port registers, mean %.1f ps, latest %+.1f ps, earliest %+.1f ps" \
  [dict size $ports] $late_clock $mean $latest $earliest]
set swapped {}
for {set round 0} {$round < 6} {incr round} {
  set swaps [dict create]
  dict for {iterm latency} $ports {
    if {$latency - $mean <= $late_aim} {
      continue
    }
    foreach buffer [final_clock_buffers $iterm] {
      set faster [final_faster $buffer]
      if {$faster ne ""} {
        dict set swaps $buffer [list [[$buffer getMaster] getName] $faster]
        break
      }
    }
  }
  if {[dict size $swaps] == 0} {
    break
  }
  dict for {buffer masters} $swaps {
    $buffer swapMaster [[ord::get_db] findMaster [lindex $masters 1]]
  }
  lassign [final_port_latencies $late_clock $port_insts] new_ports new_mean
  lassign [final_spread $new_ports $new_mean] new_latest new_earliest
  if {$new_earliest < -$late_aim && $new_earliest < $earliest} {
    dict for {buffer masters} $swaps {
      $buffer swapMaster [[ord::get_db] findMaster [lindex $masters 0]]
    }
    puts [format "Final ECO: round %d undone, it would put the earliest port register at %+.1f ps" $round $new_earliest]
    break
  }
  dict for {buffer masters} $swaps {
    lappend swapped "[$buffer getName] [lindex $masters 0] -> [lindex $masters 1]"
  }
  set ports $new_ports
  set mean $new_mean
  set latest $new_latest
  set earliest $new_earliest
  puts [format "Final ECO: round %d swapped %d clock buffers, mean %.1f ps, latest %+.1f ps, earliest %+.1f ps" \
    $round [dict size $swaps] $mean $latest $earliest]
}
foreach line $swapped {
  puts "Final ECO: $line"
}
dict for {iterm latency} $ports {
  if {$latency - $mean > $late_aim || $latency - $mean < -$late_aim} {
    puts [format "Final ECO: %s/%s at %+.1f ps from the mean" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [expr {$latency - $mean}]]
  }
}
puts [format "Final ECO: port skew after the repair: latest %+.1f ps, earliest %+.1f ps against %.1f ps" \
  $latest $earliest $late_aim]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "Final ECO: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations"
check_placement -verbose
write_db $::env(RESULTS_DIR)/$eco_stem.odb
puts "Final ECO: written $eco_stem"
