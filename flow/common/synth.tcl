# Synthesis with clock gating

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Elaborate and flatten
synth -flatten -top $::env(DESIGN_NAME) -run :fine
synth -top $::env(DESIGN_NAME) -run fine: -noabc
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Gate enabled register groups
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Drive every gate's test enable from scan_en, so that shift clocks the gated registers
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R] {
  connect -port [lindex [split $gate /] end] SE scan_en
}
yosys cd
log "Clock gates on scan_en: [llength [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R]]"

# Map latches and flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Map logic
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Drop the parameters of hardened blocks, whose instances the netlist readers take without them
yosys cd $::env(DESIGN_NAME)
foreach block [env_var_or_empty SYNTH_BLACKBOXES] {
  foreach line [split [tee -q -s result.string dump t:$block] "\n"] {
    if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
      setparam -unset $name t:$block
    }
  }
}
yosys cd

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
