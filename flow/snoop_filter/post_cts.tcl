# Top repair after the clock tree

# Split the clock wires longer than 50 um
# The TAP's data register spans the spine, and its leaf nets of up to 114 um read 114.9 ps of slew at TT after
# extraction in top-route-5 against 53.6 ps estimated, over the 60 ps limit.
repair_clock_nets -max_wire_length 50
detailed_placement

# Take delay buffers out of the feed of the ungated register tree, so that its registers are clocked about when the others are
# The tree clocks the registers outside the root clock gate (the ingress queues, the race table, the credits and the snoop
# ports' valid flags). The clock tree fed it from core_clk through 16 delay buffers in top-route-6, which put its port
# registers up to 69.4 ps behind the mean of the port registers at SS (limit 62.5) and made them the latest of the design.
set block [ord::get_db_block]

# Return the instance that drives a net, or NULL at a port
proc driving_inst {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

# Return the clock pins of the registers below a net, through the tree's buffers and inverters only
proc register_clock_pins {net} {
  set pins {}
  set queue [list $net]
  while {$queue ne {}} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match BUF* $name] || [string match INV* $name]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[[$inst getMaster] isSequential]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set total 0.0
set count 0
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set register_mean [expr {$total / $count}]
foreach root [$block getInsts] {
  if {![string match clkbuf_regs_*_core_clk [$root getName]]} {
    continue
  }

  # Walk up from the tree's root to the clock port through buffers only, and collect the single-load delay buffers
  # next to the root, nearest first
  set chain {}
  set open 1
  set ungated 0
  set net [[$root findITerm A] getNet]
  while {1} {
    set driver [driving_inst $net]
    if {$driver eq "NULL"} {
      set ungated [expr {[llength [$net getBTerms]] > 0}]
      break
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    if {$open && [string match delaybuf_* [$driver getName]] && [llength [$net getITerms]] == 2} {
      lappend chain $driver
    } else {
      set open 0
    }
    set net [[$driver findITerm A] getNet]
  }
  if {!$ungated || $chain eq {}} {
    continue
  }

  # Take out as many as bring the tree's latest register nearest the mean of all the clock's registers
  # The port skew limit bounds the latest port register against that mean. Aimed at the tree's mean, top-route-7
  # took out 1 of 16 buffers (582.0 ps against 557.6 ps estimated), and its latest port register, a snoop port's
  # valid flag on this tree, was still 62.47 ps behind the mean at SS in sign-off against 62.5 ps.
  set total 0.0
  set latest 0.0
  set pins [register_clock_pins [[$root findITerm Y] getNet]]
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set total [expr {$total + $arrival}]
    set latest [expr {max($latest, $arrival)}]
  }
  set tree_mean [expr {$total / [llength $pins]}]
  set step [expr {([get_property [get_pins "[$root getName]/A"] arrival_max_rise] - \
    [get_property [get_pins "[[lindex $chain end] getName]/A"] arrival_max_rise]) / [llength $chain]}]
  set remove [expr {max(0, min([llength $chain], round(($latest - $register_mean) / $step)))}]
  foreach buffer [lrange $chain 0 [expr {$remove - 1}]] {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  puts [format "Clock tree: %s clocks %d registers at %.1f ps (latest %.1f ps) against %.1f ps for all, %d of its %d delay buffers of %.1f ps taken out" \
    [$root getName] [llength $pins] $tree_mean $latest $register_mean $remove [llength $chain] $step]
}
estimate_parasitics -placement

# Delay the scan inputs into the banks' entry lockup latches
# Each latch takes its chain straight from a scan_in port and closes on the rising edge at its leaf, up to
# 130 ps after the mean register arrival that the port's input delay counts from. The resizer's hold repair
# left latch inputs alone in top-place-5's clock tree (stuck at -120.6 ps after 9,750 iterations), so a chain
# of buffers goes in ahead of each latch, sized from its hold slack at about 14 ps a buffer and topped up
# until the slack reaches the margin. The port delays count from the built tree, as in the repair below.
# The buffers are kept from the resizer, whose setup repair sized them up to x6 SLVT in the next tree and left
# the latches at -36.5 ps of hold, because the latches borrow time and their inputs stay under the setup margin.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

set entry_hold_margin 30.0
set entry_buffer_delay 14.0
set entry_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set entry_latches {}
foreach latch [$block getInsts] {
  if {[string match {scan_lockup_entry*u_latch} [$latch getName]]} {
    lappend entry_latches $latch
  }
}

proc delay_entry {block latch count master} {
  set data [$latch findITerm D]
  set location [$latch getLocation]
  for {set i 0} {$i < $count} {incr i} {
    set input [$data getNet]
    set name "scan_entry_hold_[incr ::entry_hold_count]"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $data disconnect
    $data connect $output
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
  }
}

set ::entry_hold_count 0
for {set round 0} {$round < 4} {incr round} {
  set short 0
  foreach latch $entry_latches {
    set slack [get_property [get_pins "[$latch getName]/D"] slack_min]
    if {$slack < $entry_hold_margin} {
      delay_entry $block $latch [expr {max(1, int(ceil(($entry_hold_margin - $slack) / $entry_buffer_delay)))}] $entry_buffer
      incr short
    }
  }
  if {$short == 0} {
    break
  }
  estimate_parasitics -placement
}
foreach latch $entry_latches {
  puts [format "Scan entry: %s hold slack %.1f ps" [$latch getName] [get_property [get_pins "[$latch getName]/D"] slack_min]]
}
puts "Scan entry: $::entry_hold_count hold buffers ahead of [llength $entry_latches] entry latches"

# Keep the chains' nets from the resizer too, once every buffer is in
foreach latch $entry_latches {
  set net [[$latch findITerm D] getNet]
  while {[string match scan_entry_hold_* [$net getName]]} {
    $net setDoNotTouch 1
    set net [[[driving_inst $net] findITerm A] getNet]
  }
}
detailed_placement
estimate_parasitics -placement

source $::env(FLOW_COMMON)/post_cts.tcl
