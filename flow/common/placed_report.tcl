# Placed design gate

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures {}

# Read the flow constraints and keep their messages
utl::teeStringBegin
source $::env(FLOW_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    lappend failures "constraint: $line"
  }
}
estimate_parasitics -placement

# Find unconstrained endpoints and unclocked registers
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -loops
set messages [string trim [utl::teeStringEnd]]
if {$messages ne ""} {
  lappend failures "check_setup: [lindex [split $messages "\n"] 0]"
}

# Find inputs without an input delay, which only the asynchronous inputs may be, bounded by a maximum delay
set asynchronous [expr {[info exists ::env(ASYNC_INPUTS)] ? $::env(ASYNC_INPUTS) : {}}]
utl::teeStringBegin
check_setup -verbose -no_input_delay
set messages [string trim [utl::teeStringEnd]]
foreach line [split $messages "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match {*input*delay*} $name] || [string match {Warning*} $name]} {
    continue
  }
  if {[lsearch -exact $asynchronous $name] < 0} {
    lappend failures "input $name has no input delay"
  }
}
foreach name $asynchronous {
  if {[llength [find_timing_paths -from [get_ports $name] -path_delay max]] == 0} {
    lappend failures "asynchronous input $name is not bounded by a maximum delay"
  }
}

# Check the macros: placed, fixed, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] [$inst getName]] < 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# Check that every supply pin is on a net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins on no net"
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -error_file $::env(REPORTS_DIR)/grid_$supply.rpt} message]} {
    lappend failures "grid $supply: $message"
  }
}

# Report size and threshold mix
report_design_area
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> threshold]} {
    dict incr counts $threshold
  }
}
puts [format "Placed cells %d, macros %d, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" $cells [llength $macros] \
  [expr {100.0 * [dict get $counts SL] / $cells}] [expr {100.0 * [dict get $counts L] / $cells}] \
  [expr {100.0 * [dict get $counts R] / $cells}]]

# Report slow-corner timing
report_worst_slack -max
report_tns
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1
report_worst_slack -min

# Fail on any finding
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  utl::error FLW 931 "Placed design gate: [llength $failures] findings"
}
puts "Placed design gate: passed"
