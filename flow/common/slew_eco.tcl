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
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::warn FLW 943 "Slew repair: no instance for the pin $name"
    continue
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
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
