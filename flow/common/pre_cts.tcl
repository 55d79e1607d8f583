# Clock tree set-up

# Estimate clock wires on M5, which carries the tree, in place of the platform's mean layer
set_wire_rc -clock -layer M5

# Take the macros' clock pins off their nets, so that the tree builder puts them on no tree of their own
# They go back on the register tree after it is built, at the same latency as the flops.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch -exact $::env(MACRO_CLOCK_PINS) [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins held back"
