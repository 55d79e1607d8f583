# Repair the slews that the extracted wires show
# repair_design finds no estimated parasitics in the route ECO's session and times every net by wire load model,
# so it leaves a long net of the detailed route with a slow edge: on top-route-10 a BUFx3 drove 66 um and 48 fF
# (530 ps at SS, still 448 ps with a BUFx12f on its routed wire), and two BUFx16f fed loads 85 um away (381 ps),
# against 320 ps. Here each net with a load over the limit on the extracted wires gets a stronger driver when
# its driver is a buffer or inverter smaller than x10, and a BUFx12f halfway to its slow loads, which then
# drives them alone, when one of them stands more than 30 um from the driver.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
utl::teeStringBegin
report_check_types -max_slew -violators -digits 3
set lines [split [utl::teeStringEnd] "\n"]
set slow_loads [dict create]
foreach line $lines {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pins] != 1} {
    utl::warn FLW 943 "Slew repair: no pin $name"
    continue
  }
  set iterm [sta::sta_to_db_pin $pins]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$iterm isOutputSignal]} {
    continue
  }
  dict lappend slow_loads [[$iterm getNet] getName] $iterm
}
set stronger 0
set inserted 0
dict for {net_name loads} $slow_loads {
  set net [$block findNet $net_name]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    utl::warn FLW 944 "Slew repair: net $net_name has no driving cell"
    continue
  }
  set driver_inst [$driver getInst]
  set master [[$driver_inst getMaster] getName]
  if {[regexp {^(BUF|INV)x(\d+)[a-z]*_ASAP7_75t_(\w+)$} $master -> kind size vt] && $size < 10} {
    set stronger_name [expr {$kind eq "BUF" ? "BUFx12f_ASAP7_75t_$vt" : "INVx8_ASAP7_75t_$vt"}]
    $driver_inst swapMaster [[ord::get_db] findMaster $stronger_name]
    puts "Slew repair: $net_name driver [$driver_inst getName] $master to $stronger_name"
    incr stronger
  } elseif {$extracted_pass && [regexp {^SDF(H|L)x(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt] && $size < 3} {
    # A scan flop is barred from the resizer, so no repair of the flow sizes it up. In the second pass on the
    # placed-timing rebuild, u_completion_queue.home_payload[47] (SDFHx1) still drove its two loads 6 and 9 um
    # away at 320.2 ps against 320 ps.
    set stronger_name SDF${edge}x3_ASAP7_75t_$vt
    $driver_inst swapMaster [[ord::get_db] findMaster $stronger_name]
    puts "Slew repair: $net_name driver [$driver_inst getName] $master to $stronger_name"
    incr stronger
  }
  lassign [$driver_inst getLocation] x_driver y_driver
  set x_sum 0
  set y_sum 0
  set farthest 0
  set pins {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    set farthest [expr {max($farthest, abs($x - $x_driver) + abs($y - $y_driver))}]
    lappend pins [get_pins [$iterm getName]]
  }
  if {$farthest > 30 * $micron} {
    set x_mid [expr {($x_driver + $x_sum / [llength $loads]) / 2.0 / $micron}]
    set y_mid [expr {($y_driver + $y_sum / [llength $loads]) / 2.0 / $micron}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net $net_name -load_pins $pins -location [list $x_mid $y_mid] \
      -buffer_name slew_eco_$inserted
    puts [format "Slew repair: %s split by slew_eco_%d at (%.1f, %.1f) for %d loads" $net_name $inserted $x_mid \
      $y_mid [llength $loads]]
    incr inserted
  }
}
puts "Slew repair: $stronger drivers made stronger, $inserted buffers inserted"

# Sharpen the clock edges at register clock pins
# Sign-off bounds the clock's slew at register pins to 60 ps at TT. On top-route-10 two leaf buffers (BUFx8) of the
# TAP clock drove data shift registers 25 to 42 um away at up to 75 ps at SS (65 ps at TT), which no repair of the
# flow touches after the tree. The driver of each clock net whose register clock pins exceed 62 ps at SS (about
# 54 ps at TT by that ratio) becomes a BUFx16f. The banks' clock pins are left to the tree's own buffers.
set limit [sta::time_sta_ui 62e-12]
set clock_drivers [dict create]
set slow_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $limit} {
    continue
  }
  set sink [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$sink getMaster] isBlock]} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    dict set clock_drivers [$inst getName] $inst
    dict lappend slow_clock_pins [$inst getName] $pin
  }
}
set sharpened 0
set split 0
dict for {name inst} $clock_drivers {
  set master [[$inst getMaster] getName]
  if {[regexp {^BUFx(\d+)[a-z]*_ASAP7_75t_(\w+)$} $master -> size vt] && $size < 16} {
    $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt]
    puts "Slew repair: clock driver $name $master to BUFx16f_ASAP7_75t_$vt"
    incr sharpened
  } elseif {$extracted_pass && [regexp {^BUFx16f_ASAP7_75t_(\w+)$} $master -> vt]} {
    # A driver that is already the strongest buffer gets a second one beside its slow pins, which then drives
    # them alone. On the placed-timing rebuild, wire19694 (BUFx16f), a buffer of the TAP clock's long wire, left
    # seven of the TAP's data shift registers at 63.6 ps at TT against 60 ps after the first pass.
    set pins [dict get $slow_clock_pins $name]
    set x_sum 0
    set y_sum 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    set x_mid [expr {$x_sum / [llength $pins] / double($micron)}]
    set y_mid [expr {$y_sum / [llength $pins] / double($micron)}]
    set net_name [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getName]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_$vt -net $net_name -load_pins $pins -location [list $x_mid $y_mid] \
      -buffer_name clock_slew_eco_$split
    puts [format "Slew repair: clock net %s split by clock_slew_eco_%d at (%.1f, %.1f) for %d register clock pins" \
      $net_name $split $x_mid $y_mid [llength $pins]]
    incr split
  } else {
    utl::warn FLW 945 "Slew repair: clock driver $name ($master) is left as it is"
  }
}
puts "Slew repair: $sharpened clock drivers made stronger, $split clock nets split"
