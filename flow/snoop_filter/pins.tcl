# Top pin sides

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core_west [expr {double([[$block getCoreArea] xMin]) / $micron}]
set die_width [expr {double([$die xMax]) / $micron}]
set pitch [expr {$::env(BANK_WIDTH) + $::env(BANK_CHANNEL)}]
set middle [expr {$core_west + 2 * $pitch - $::env(BANK_CHANNEL) / 2}]

# Place the clock and core reset at the spine's midpoint, under the channel between banks 1 and 2
place_pin -pin_name core_clk -layer M5 -location [list [expr {$middle - 1.0}] 0] -pin_size {0.024 0.2} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$middle + 1.0}] 0] -pin_size {0.024 0.2} -force_to_die_boundary

# Put each bank's chains beside it, bank 0 and 3 under their outer halves, bank 1 and 2 under their outer ends
for {set bank 0} {$bank < 4} {incr bank} {
  set ports {}
  for {set chain [expr {4 * $bank}]} {$chain < 4 * $bank + 4} {incr chain} {
    lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set bank_west [expr {$core_west + $bank * $pitch}]
  if {$bank == 2} {
    set start [expr {$bank_west + $::env(BANK_WIDTH) - 10.0}]
  } else {
    set start $bank_west
  }
  set_io_pin_constraint -region bottom:$start-[expr {$start + 10.0}] -pin_names $ports
}

# Order the core channels under the two middle banks, channel 0 to the west, each in its own stretch
set channel_west [expr {$core_west + $pitch + 10.0}]
set channel_east [expr {$core_west + 3 * $pitch - $::env(BANK_CHANNEL) - 10.0}]
set stretch [expr {($channel_east - $channel_west) / 8}]
for {set channel 0} {$channel < 8} {incr channel} {
  set channel_pins [list "req_valid\[$channel\]" "req_ready\[$channel\]" "snp_valid\[$channel\]" "snp_credit\[$channel\]"]
  for {set bit [expr {48 * $channel}]} {$bit < 48 * $channel + 48} {incr bit} {
    lappend channel_pins "req_payload\[$bit\]"
  }
  for {set bit [expr {44 * $channel}]} {$bit < 44 * $channel + 44} {incr bit} {
    lappend channel_pins "snp_payload\[$bit\]"
  }
  set start [expr {$channel_west + $channel * $stretch}]
  set_io_pin_constraint -region bottom:$start-[expr {$start + $stretch}] -pin_names $channel_pins
}

# Put the home agent on the north edge above the channel between banks 1 and 2
set_io_pin_constraint -region top:[expr {$middle - 20.0}]-[expr {$middle + 20.0}] -pin_names [get_ports home_*]

# Put ring, TAP and test controls on the west edge at the spine's height
set_io_pin_constraint -region left:0-$::env(SPINE_HEIGHT) \
  -pin_names [concat [get_ports ring_*] [get_ports tap_*] [get_ports {scan_en test_mode}]]
