# Scan flop swap

source $::env(FLOW_COMMON)/scan_clock.tcl
set block [ord::get_db_block]
set database [ord::get_db]
set excluded [expr {[info exists ::env(SCAN_EXCLUDED_CLOCKS)] ? $::env(SCAN_EXCLUDED_CLOCKS) : {}}]
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "Scan enable net $::env(SCAN_ENABLE_PORT) not found"
}

# Replace each plain flop by its scan twin of the same drive and threshold
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive threshold]} {
    continue
  }
  set root [string trimright [clock_root [[$inst findITerm CLK] getNet]] ~]
  if {[lsearch -exact $excluded $root] >= 0} {
    continue
  }
  set scan_master [$database findMaster SDFHx${drive}_ASAP7_75t_${threshold}]
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops replaced, flops on [join $excluded {, }] kept off the chains"

# Refuse flops that have no scan twin outside the reset synchronizers
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] && ![string match DFFASRHQN* $master_name] &&
      [lsearch -exact $excluded [string trimright [clock_root [[$inst findITerm CLK] getNet]] ~]] < 0} {
    utl::error FLW 902 "Flop [$inst getName] ($master_name) has no scan twin"
  }
}
