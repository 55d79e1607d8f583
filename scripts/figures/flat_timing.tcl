# Flat timing of the slice

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set banks $::env(FLAT_BANKS)
puts "flat_timing: $mode at $corner"

# Read the libraries of one corner
suppress_msg 1212
foreach library [split [string trim [read [open $::env(FLAT_LIBS)]]]] {
  read_liberty $library
}

# Link both levels
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design snoop_filter

# Read the top's parasitics and each bank copy's own
proc read_parasitics {} {
  foreach {spef path} [concat [list $::env(FLAT_TOP_SPEF) ""] \
      [concat {*}[lmap bank $::banks { list $::env(FLAT_BANK_SPEF) $bank }]]] {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
    sta::set_path_divider /
  }
}
read_parasitics

# Constrain the mode after the tree, so that port budgets count from the registers' mean arrival
set ::clock_tree_built 1
source $::env(FLAT_SDC)

# Apply the bank's own constraints inside each copy
# The top's SDC leaves these to the hardened bank: the directory macros have a typical view only,
# and in MBIST the banks hold their own select registers.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
if {$mode eq "mbist"} {
  foreach bank $banks {
    set selects [get_cells $bank/*mbist_select*]
    if {![llength $selects]} {
      error "no MBIST select register in $bank"
    }
    set_case_analysis 0 [get_pins -of_objects $selects -filter "direction == output"]
  }
}

# Propagate every clock and enable the checks of a sign-off session
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again, because a load set after the first arrival is not seen until then
read_parasitics

# Report the drivers that no parasitics reach
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no parasitic annotation report"
}
puts "ANNOTATION $mode $corner $unannotated [llength [get_cells -hierarchical *]]"

# Report worst and total slack
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  puts [format "SLACK %s %s %s %.4f %.4f" $mode $corner $check [expr {$worst * 1e9}] [expr {$total * 1e9}]]
}

# Report the core clock's arrival at the registers of each level
lassign [::clock_arrival::measure core_clk] name pins means
set arrivals [dict create]
dict for {pin corners} $pins {
  set level top
  regexp {^(u_bank_\d+)/} [get_full_name $pin] -> level
  dict for {name seconds} $corners {
    dict lappend arrivals $level $seconds
  }
}
dict for {level values} $arrivals {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "CLOCK %s %s %s %d %.4f %.4f %.4f" $mode $corner $level [llength $values] \
    [expr {$mean * 1e9}] [expr {[lindex $values 0] * 1e9}] [expr {[lindex $values end] * 1e9}]]
}

# Report the worst paths across a bank boundary
set boundary {}
foreach bank $banks {
  foreach pin [get_pins $bank/*] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock_src $pin]} {
      lappend boundary $pin
    }
  }
}
puts "flat_timing: [llength $boundary] bank boundary pins"
foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set slack [expr {[$end slack] * 1e9}]
    set path [$end path]
    set start [get_full_name [lindex [get_property $end startpoint] 0]]
    set finish [get_full_name [lindex [get_property $end endpoint] 0]]
    puts [format "CROSS %s %s %s %.4f %s %s" $mode $corner $check $slack $start $finish]
  }
}
puts "flat_timing: done"
