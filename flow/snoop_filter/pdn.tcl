# Top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the spine's cell grid up to M7
define_pdn_grid -name top_grid -voltage_domains CORE
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0

# Carry the bump supply on M8 and M9, one strap a rail every 50 um, the two rails 25 um apart under their bump arrays
add_pdn_stripe -grid top_grid -layer M8 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 12.5
add_pdn_stripe -grid top_grid -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 12.5
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}

# Space the M6 to M7 and M8 to M9 cuts wider than pdngen's default, which breaks the via spacing rules
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# Drop M7 straps onto the banks' M6 pins
define_pdn_grid -name bank_grid -voltage_domains CORE -macro -cells filter_bank -halo {0 0 0 0}
add_pdn_stripe -grid bank_grid -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_connect -grid bank_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank_grid -layers {M7 M8}

# Drop the cell grid's M5 straps onto the M4 rails of the register files
define_pdn_grid -name regfile_grid -voltage_domains CORE -macro -orient {R0 MY} \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid regfile_grid -layers {M4 M5}
