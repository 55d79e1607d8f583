# Bump pins of the top supplies

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reach [expr {round(8.0 * $micron)}]

# Put a supply pin on M9 wherever a rail's M9 strap crosses its own M8 strap, under the rail's bump
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set upper {}
  set lower {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer eq "M9"} {
        lappend upper $shape
      } elseif {$layer eq "M8"} {
        lappend lower $shape
      }
    }
  }

  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set m9 [[ord::get_db_tech] findLayer M9]
  set count 0
  foreach top $upper {
    foreach bottom $lower {
      lassign $top x0 y0 x1 y1
      lassign $bottom u0 v0 u1 v1
      set left [expr {max($x0, $u0)}]
      set right [expr {min($x1, $u1)}]
      set south [expr {max($y0, $v0)}]
      set north [expr {min($y1, $v1)}]
      if {$left >= $right || $south >= $north} {
        continue
      }

      # Spread the pin along the M9 strap over the bump's 16 um pad, centred on the crossing
      # The pin is measured from the crossing's centre, so that a wider M8 strap does not stretch it past the pad.
      if {$y1 - $y0 > $x1 - $x0} {
        set middle [expr {($south + $north) / 2}]
        set south [expr {max($y0, $middle - $reach)}]
        set north [expr {min($y1, $middle + $reach)}]
      } else {
        set middle [expr {($left + $right) / 2}]
        set left [expr {max($x0, $middle - $reach)}]
        set right [expr {min($x1, $middle + $reach)}]
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 $left $south $right $north
      $pin setPlacementStatus FIRM
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 951 "No bump sites found on $name"
  }
  puts "Bumps: $count pins on $name"
}
