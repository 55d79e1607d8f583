# Scan clock domains

# Find the clock port behind a flop's clock net, through buffers, inverters and clock gates
# A falling-edge flop gets the port's name with a tilde.
proc clock_root {net} {
  set inverted ""
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "[$bterm getName]$inverted"
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      set inverted [expr {$inverted eq "" ? "~" : ""}]
    }
    set next NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set name [[$pin getMTerm] getName]
        if {$name eq "CLK" || $name eq "A"} {
          set next [$pin getNet]
        }
      }
    }
    if {$next eq "NULL"} {
      return [$net getName]
    }
    set net $next
  }
  return [$net getName]
}
