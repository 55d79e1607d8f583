# Netlist of a placed database

read_db $::env(GATESIM_ODB)
write_verilog $::env(GATESIM_NETLIST)
puts "gatesim: wrote $::env(GATESIM_NETLIST)"
