# Scan chain stitch by placement

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Remove the driver of a net, and of the nets ahead of it while nothing else loads them
proc release_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    set loaded 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set loaded 1
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        if {[llength [$input getITerms]] + [llength [$input getBTerms]] == 1} {
          release_driver $input
          odb::dbNet_destroy $input
        }
      }
    }
  }
}

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 911 "Only $flop_count scan flops for $chain_count chains"
}
puts "Scan stitch: $flop_count flops in $chain_count chains"

# Cut the design into vertical strips of equal flop count, one a chain, from west to east
set flops [lsort -integer -index 1 $flops]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $chain_count}]
  set strip [lrange $flops $start [expr {$end - 1}]]
  set start $end

  # Climb the west half of the strip and come down the east half, so both ends stay by the south pins
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

  set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 912 "Scan ports of chain $chain not found"
  }

  # Link scan_in, the flops and scan_out
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$::env(SCAN_IN_PORT)_$chain"]
    $scan_in connect $previous
  }
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous
    }
  }
  # Free scan_out from its tie, which it shares with other loads only before the tie fanout repair
  set out_net [$scan_out getNet]
  $scan_out disconnect
  if {$out_net ne "NULL" && [llength [$out_net getBTerms]] == 0 && [llength [$out_net getITerms]] == 1} {
    release_driver $out_net
    odb::dbNet_destroy $out_net
  }
  $scan_out connect $previous
  puts "Scan stitch: chain $chain has [llength $order] flops"
}
