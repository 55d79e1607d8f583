# Delay the clock-gated groups of port registers that the tree clocks early
# Sign-off bounds each core_clk port register's clock arrival to 5% of the period (62.5 ps) from the mean of all
# core_clk registers. On the placed-timing rebuild the tree clocked the clock-gated groups of the ingress units
# and the snoop ports, which hang below integrated clock gates on the ungated tree, up to 85.1 ps before the mean
# at SS (174 of 1,197 port registers over), while the ungated tree's own registers were late. Here each such gate
# gets buffers ahead of its clock pin, one at a time, until its earliest port register is within SKEW_AIM of the
# mean, or until one more would put its latest more than SKEW_AIM after it. Only whole gated groups move, so that no register
# leaves its group's skew.
set skew_aim 40.0
if {[env_var_exists_and_non_empty SKEW_AIM]} {
  set skew_aim $::env(SKEW_AIM)
}
set skew_buffer BUFx4_ASAP7_75t_L
set skew_clock core_clk

# Mean clock arrival of all the clock's registers, with each clock pin kept by its database pin
set clock_pins [dict create]
set total 0.0
set count 0
foreach pin [all_registers -clock $skew_clock -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  dict set clock_pins [sta::sta_to_db_pin $pin] [list $arrival $pin]
  set total [expr {$total + $arrival}]
  incr count
}
set skew_mean [expr {$total / $count}]

# Registers on port paths: the first registers behind the functional inputs and the last ones ahead of the outputs
# Scan, test, reset, ring and TAP ports are left out: they are not core_clk port paths of the budgets.
set left_out {scan_* test_mode *_rst_n tap_* ring_*}
set port_registers [dict create]
# Walk from each kept input through combinational cells to the registers that it reaches, and from each kept
# output back to the registers that drive it
proc skew_port_kept {name left_out} {
  foreach pattern $left_out {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}
proc skew_walk {nets forward} {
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
  if {![skew_port_kept [$bterm getName] $left_out] || [$bterm getNet] eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ne $skew_clock} {
    lappend inputs [$bterm getNet]
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    lappend outputs [$bterm getNet]
  }
}
foreach inst [concat [skew_walk $inputs 1] [skew_walk $outputs 0]] {
  foreach iterm [$inst getITerms] {
    if {[dict exists $clock_pins $iterm]} {
      dict set port_registers [$inst getName] $iterm
    }
  }
}

# The clock gate above a register's clock pin, through buffers and inverters only
proc skew_gate_of {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return NULL
    }
    set iterm [$inst findITerm A]
  }
  return NULL
}

# Group the early port registers by their clock gate
set members [dict create]
set early 0
set ungated 0
dict for {inst_name iterm} $port_registers {
  lassign [dict get $clock_pins $iterm] arrival pin
  if {$arrival >= $skew_mean - $skew_aim} {
    continue
  }
  incr early
  set gate [skew_gate_of $iterm]
  if {$gate eq "NULL"} {
    incr ungated
    continue
  }
  dict set members [$gate getName] {}
}
puts [format "Skew repair: %d core_clk registers at %.1f ps on average, %d port registers, %d of them more than %.1f ps early, %d without a clock gate" \
  $count $skew_mean [dict size $port_registers] $early $skew_aim $ungated]

# All the port registers below each of those gates
dict for {inst_name iterm} $port_registers {
  set gate [skew_gate_of $iterm]
  if {$gate ne "NULL" && [dict exists $members [$gate getName]]} {
    dict lappend members [$gate getName] [lindex [dict get $clock_pins $iterm] 1]
  }
}

# Buffers ahead of each gate's clock pin
set skew_inserted 0
set micron [$block getDbUnitsPerMicron]
dict for {gate_name pins} $members {
  set gate [$block findInst $gate_name]
  lassign [$gate getLocation] x y
  set location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
  set added 0
  # The step of one buffer, taken as 25 ps until the first one is measured
  set step 25.0
  set previous {}
  while {1} {
    set first 1e9
    set last -1e9
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      set first [expr {min($first, $arrival)}]
      set last [expr {max($last, $arrival)}]
    }
    if {$added == 0} {
      set start $first
    } else {
      set step [expr {$first - $previous}]
    }
    set previous $first
    if {$first >= $skew_mean - $skew_aim || $last + $step > $skew_mean + $skew_aim || $added >= 6} {
      break
    }
    set clock_iterm [$gate findITerm CLK]
    insert_buffer -buffer_cell $skew_buffer -net [[$clock_iterm getNet] getName] \
      -load_pins [get_pins [$clock_iterm getName]] -location $location -buffer_name skew_eco_$skew_inserted
    incr skew_inserted
    incr added
  }
  puts [format "Skew repair: gate %s, %d port registers, earliest from %.1f to %.1f ps, latest %.1f ps, %d buffers" \
    $gate_name [llength $pins] $start $first $last $added]
}
puts "Skew repair: $skew_inserted buffers ahead of [dict size $members] clock gates"
