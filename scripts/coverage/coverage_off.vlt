`verilator_config

// Count the RTL alone
coverage_off -file "tb/*"
coverage_off -file "rtl/macros/*"
coverage_off -file "scripts/coverage/*"
