# Bump pins of the top supplies

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reach [expr {round(8.0 * $micron)}]

# The bump pads: 16 um squares on a 50 um pitch for each rail, the first VSS pad 12.5 um from the core's lower left
# corner in both directions and each VDD pad 25 um on from it
set pitch [expr {round(50.0 * $micron)}]
set core [$block getCoreArea]
set first [dict create VSS [expr {round(12.5 * $micron)}] VDD [expr {round(37.5 * $micron)}]]

# Return the centre of the rail's pad nearest a coordinate
proc pad_centre {value origin first pitch} {
  expr {$origin + $first + $pitch * round(double($value - $origin - $first) / $pitch)}
}

# Put a supply pin on M9 wherever a rail's M9 strap crosses its own M8 strap under one of the rail's pads
# A crossing outside the pads (the low VDD strap across the register files lies under the VSS pads) feeds the grid
# but takes no pin. The pin covers the strap's length within the pad, once for each strap and pad.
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
  set made {}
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
      set pad_x [pad_centre [expr {($left + $right) / 2}] [$core xMin] [dict get $first $name] $pitch]
      set pad_y [pad_centre [expr {($south + $north) / 2}] [$core yMin] [dict get $first $name] $pitch]
      if {abs(($left + $right) / 2 - $pad_x) > $reach || abs(($south + $north) / 2 - $pad_y) > $reach} {
        continue
      }

      # Spread the pin along the M9 strap over the pad
      if {$y1 - $y0 > $x1 - $x0} {
        set south [expr {max($y0, $pad_y - $reach)}]
        set north [expr {min($y1, $pad_y + $reach)}]
      } else {
        set left [expr {max($x0, $pad_x - $reach)}]
        set right [expr {min($x1, $pad_x + $reach)}]
      }
      set key [list $left $south $right $north]
      if {$key in $made} {
        continue
      }
      lappend made $key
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
