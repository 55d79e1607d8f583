# Scan chain order after global placement

source $::env(FLOW_COMMON)/scan_clock.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
# A change of clock net between neighbours costs this much, so that runs of one branch stay together
set ::scan_branch_penalty [expr {2 * $micron}]
set ::scan_neighbour_count 10

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the chain element that a chain net feeds, a scan flop's SI or a lockup latch's D, through buffers
proc next_element {net} {
  set queue [list $net]
  while {$queue ne {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        return $inst
      }
      if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        return $inst
      }
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

# Take a pin off its net, and remove the buffers ahead of it that are left without a load
proc release_pin {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Return the distance of two points of a run, with the branch penalty
proc distance {a b} {
  upvar X X Y Y B B
  set length [expr {abs($X($a) - $X($b)) + abs($Y($a) - $Y($b))}]
  if {$B($a) ne "" && $B($b) ne "" && $B($a) ne $B($b)} {
    incr length $::scan_branch_penalty
  }
  return $length
}

# Order a run of flops from a start point, nearest neighbour first and then 2-opt on near neighbours
# The end is free, or fixed at the given point.
proc order_run {run start end} {
  set count [llength $run]
  set X(0) [lindex $start 0]
  set Y(0) [lindex $start 1]
  set B(0) ""
  set index 1
  foreach entry $run {
    set X($index) [lindex $entry 1]
    set Y($index) [lindex $entry 2]
    set B($index) [lindex $entry 3]
    incr index
  }
  if {$end ne {}} {
    set last $index
    set X($last) [lindex $end 0]
    set Y($last) [lindex $end 1]
    set B($last) ""
  }
  if {$end eq {}} {
    # Build the path nearest neighbour first
    set free {}
    for {set node 1} {$node <= $count} {incr node} {
      lappend free $node
    }
    set path [list 0]
    set current 0
    while {$free ne {}} {
      set best_position 0
      set best_length -1
      set position 0
      foreach node $free {
        set length [distance $current $node]
        if {$best_length < 0 || $length < $best_length} {
          set best_length $length
          set best_position $position
        }
        incr position
      }
      set current [lindex $free $best_position]
      set free [lreplace $free $best_position $best_position]
      lappend path $current
    }
  } else {
    # Build the path in bands from the start's side toward the end, each band crossed the other way
    # Bands of sqrt(3 * area / flops) give the shortest such path on evenly spread flops.
    set xs {}
    set ys {}
    for {set node 1} {$node <= $count} {incr node} {
      lappend xs $X($node)
      lappend ys $Y($node)
    }
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set south [tcl::mathfunc::min {*}$ys]
    set north [tcl::mathfunc::max {*}$ys]
    set band [expr {max(1, int(sqrt(3.0 * max(1, $east - $west) * max(1, $north - $south) / $count)))}]
    set downward [expr {$Y(0) > $Y($last)}]
    set bands [dict create]
    for {set node 1} {$node <= $count} {incr node} {
      set offset [expr {$downward ? $north - $Y($node) : $Y($node) - $south}]
      dict lappend bands [expr {$offset / $band}] [list $node $X($node)]
    }
    set eastward [expr {$X(0) < ($west + $east) / 2}]
    set path [list 0]
    foreach key [lsort -integer [dict keys $bands]] {
      set members [lsort -integer -index 1 [dict get $bands $key]]
      if {!$eastward} {
        set members [lreverse $members]
      }
      foreach member $members {
        lappend path [lindex $member 0]
      }
      set eastward [expr {!$eastward}]
    }
    lappend path $last
  }
  set size [llength $path]
  for {set position 0} {$position < $size} {incr position} {
    set P($position) [lindex $path $position]
    set at($P($position)) $position
  }

  # Near neighbours of the start and every flop
  for {set node 0} {$node <= $count} {incr node} {
    set lengths {}
    for {set other 1} {$other <= $count} {incr other} {
      if {$other != $node} {
        lappend lengths [list $other [distance $node $other]]
      }
    }
    set near($node) {}
    foreach pair [lrange [lsort -integer -index 1 $lengths] 0 [expr {$::scan_neighbour_count - 1}]] {
      lappend near($node) [lindex $pair 0]
    }
  }

  # Reverse path stretches while that shortens the path
  # Position 0 and a fixed end stay in place; a free end counts nothing past the last flop.
  set top [expr {$end ne {} ? $size - 2 : $size - 1}]
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 0} {$i < $size - 1} {incr i} {
      set a $P($i)
      set b $P([expr {$i + 1}])
      set ab [distance $a $b]
      foreach c $near($a) {
        set j $at($c)
        if {$j > $i + 1 && $j <= $top} {
          # Join a to c and b to the flop after c
          if {$j + 1 < $size} {
            set d $P([expr {$j + 1}])
            set gain [expr {$ab + [distance $c $d] - [distance $a $c] - [distance $b $d]}]
          } else {
            set gain [expr {$ab - [distance $a $c]}]
          }
          if {$gain > 0} {
            set low [expr {$i + 1}]
            set high $j
          }
        } elseif {$j < $i && $j >= 0} {
          # Join c to a and the flop after c to b
          set d $P([expr {$j + 1}])
          set gain [expr {$ab + [distance $c $d] - [distance $c $a] - [distance $d $b]}]
          if {$gain > 0} {
            set low [expr {$j + 1}]
            set high $i
          }
        } else {
          continue
        }
        if {$gain > 0} {
          while {$low < $high} {
            set swap $P($low)
            set P($low) $P($high)
            set P($high) $swap
            set at($P($low)) $low
            set at($P($high)) $high
            incr low
            incr high -1
          }
          set improved 1
          break
        }
      }
    }
    if {!$improved} {
      break
    }
  }

  set ordered {}
  for {set position 1} {$position <= $count} {incr position} {
    lappend ordered [lindex $run [expr {$P($position) - 1}]]
  }
  return $ordered
}

# Return the summed Manhattan length along a list of points
proc path_length {points} {
  set length 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    set previous [lindex $points [expr {$index - 1}]]
    set point [lindex $points $index]
    incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
  }
  return $length
}

# Walk each chain from its start into flops and lockup latches
set length_before 0
set walked {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[info exists ::env(SCAN_HEAD_BLOCKS)]} {
    set gate [$block findInst "scan_head_gate_$chain"]
    set start_net [[$gate findITerm Y] getNet]
    set start [centre [[$gate findITerm A] getBBox]]
    foreach iterm [[[$gate findITerm A] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set start [centre [$iterm getBBox]]
      }
    }
    # Stand the gate just below the block's scan output
    $gate setLocation [lindex $start 0] [expr {[lindex $start 1] - 2 * $micron}]
  } else {
    set port [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
    set start_net [$port getNet]
    set start [centre [[lindex [$port getBPins] 0] getBBox]]
  }
  set end [centre [[lindex [[$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"] getBPins] 0] getBBox]]

  set elements {}
  set points [list $start]
  set net $start_net
  while {1} {
    set inst [next_element $net]
    if {$inst eq "NULL"} {
      utl::error FLW 920 "Scan chain $chain ends at net [$net getName] before its end lockup latch"
    }
    if {[string match scan_lockup_* [$inst getName]]} {
      lappend elements [list lockup $inst]
      if {[string match *_end [$inst getName]]} {
        break
      }
      set net [[$inst findITerm Q] getNet]
    } else {
      set clock_net [[$inst findITerm CLK] getNet]
      set location [centre [$inst getBBox]]
      lappend elements [list flop $inst {*}$location [$clock_net getName] [clock_root $clock_net]]
      lappend points $location
      set net [[$inst findITerm QN] getNet]
    }
  }
  lappend points $end
  set length_before [expr {$length_before + [path_length $points]}]
  lappend walked [list $start_net $start $end $elements]
}

# Share each clock's flops among the chains again, west to east in chain order, keeping every chain's count
# The stitch cut the chains on the first placement, and global placement has since moved the flops apart.
set pools [dict create]
foreach chain_entry $walked {
  foreach element [lindex $chain_entry 3] {
    if {[lindex $element 0] eq "flop"} {
      dict lappend pools [lindex $element 5] $element
    }
  }
}
foreach root [dict keys $pools] {
  dict set pools $root [lsort -integer -index 2 [dict get $pools $root]]
}
set shared {}
foreach chain_entry $walked {
  set elements {}
  foreach element [lindex $chain_entry 3] {
    if {[lindex $element 0] eq "flop"} {
      set root [lindex $element 5]
      set pool [dict get $pools $root]
      set element [lindex $pool 0]
      dict set pools $root [lrange $pool 1 end]
    }
    lappend elements $element
  }
  lappend shared [lreplace $chain_entry 3 3 $elements]
}

# Take every chain pin off its net before linking any chain again
foreach chain_entry $walked {
  foreach element [lindex $chain_entry 3] {
    set inst [lindex $element 1]
    release_pin [$inst findITerm [expr {[lindex $element 0] eq "flop" ? "SI" : "D"}]]
  }
}

# Order each run from where the one ahead of it ends, the last run toward the scan output, and link it
set length_after 0
set chain 0
foreach chain_entry $shared {
  lassign $chain_entry start_net start end elements
  set sequence {}
  set run {}
  set anchor $start
  set lockup_count 0
  foreach element $elements {
    if {[lindex $element 0] eq "flop"} {
      if {$run ne {} && [lindex $run end 5] ne [lindex $element 5]} {
        set run [order_run [lmap entry $run {lrange $entry 1 end}] $anchor {}]
        set anchor [lrange [lindex $run end] 1 2]
        set sequence [concat $sequence [lmap entry $run {linsert $entry 0 flop}]]
        set run {}
      }
      lappend run $element
      continue
    }
    if {$run ne {}} {
      set target [expr {[string match *_end [[lindex $element 1] getName]] ? $end : {}}]
      set run [order_run [lmap entry $run {lrange $entry 1 end}] $anchor $target]

      # Keep a synchronizer's first stage off the end of a run, where it would feed a latch
      if {[string match {*stage1*} [[lindex $run end 0] getName]]} {
        set swap [lsearch -not -glob [lreverse [lmap entry $run {[lindex $entry 0] getName}]] {*stage1*}]
        if {$swap > 0} {
          set position [expr {[llength $run] - 1 - $swap}]
          set run [concat [lreplace $run $position $position] [list [lindex $run $position]]]
        }
      }
      set anchor [lrange [lindex $run end] 1 2]
      set sequence [concat $sequence [lmap entry $run {linsert $entry 0 flop}]]
      set run {}
    }

    # Stand the lockup latch at the flop that now feeds it
    [lindex $element 1] setLocation {*}$anchor
    lappend sequence $element
    incr lockup_count
  }

  set net $start_net
  set points [list $start]
  foreach element $sequence {
    set inst [lindex $element 1]
    if {[lindex $element 0] eq "flop"} {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      lappend points [lrange $element 2 3]
    } else {
      [$inst findITerm D] connect $net
      set net [[$inst findITerm Q] getNet]
    }
  }
  lappend points $end

  # Follow the end lockup with its output gate, and stand the port's buffer at the port
  set gate [$block findInst "scan_out_gate_$chain"]
  if {$gate ne "NULL"} {
    $gate setLocation {*}[[$block findInst "scan_lockup_${chain}_end"] getLocation]
  }
  set port_net [[$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setLocation [lindex $end 0] [expr {[lindex $end 1] + 2 * $micron}]
    }
  }
  set length [path_length $points]
  set length_after [expr {$length_after + $length}]
  puts [format "Scan order: chain %d has %d flops and %d lockup latches on a %.0f um path" $chain \
    [expr {[llength $sequence] - $lockup_count}] $lockup_count [expr {double($length) / $micron}]]
  incr chain
}
puts [format "Scan order: chain paths %.0f um, %.0f um as stitched" [expr {double($length_after) / $micron}] \
  [expr {double($length_before) / $micron}]]
