# Bank power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the cell grid, with its M6 straps as block pins for the top
define_pdn_grid -name bank_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid bank_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid bank_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid bank_grid -layers {M1 M2}
add_pdn_connect -grid bank_grid -layers {M2 M5}
add_pdn_connect -grid bank_grid -layers {M5 M6}

# Drop the cell grid's M5 straps onto the M4 rails of the directory macros
# The macro grid has no halo, so that the rails of the rows beside the macros keep their vias.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -orient {R0 MY} \
  -halo {0 0 0 0} -default
add_pdn_connect -grid macro_grid -layers {M4 M5}
