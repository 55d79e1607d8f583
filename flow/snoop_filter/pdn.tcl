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

# Run M7 at 2.7 um over each register file and its halo, in step with the spine's 10.8 um straps
# Everything below the first VDD bump row is fed down M7, and at 10.8 um only one VDD strap crossed each register file.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_west [expr {double([[$block getCoreArea] xMin]) / $micron}]
set pair [expr {2 * 0.544 + 0.48}]
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {double([$box xMin]) / $micron - $core_west - 1.08}]
  set east [expr {double([$box xMax]) / $micron - $core_west + 1.08}]
  set first [expr {int(ceil(($west - 2.0) / 2.7))}]
  set last [expr {int(floor(($east - 2.0 - $pair) / 2.7))}]
  add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 0.48 -pitch 2.7 -offset [expr {2.0 + 2.7 * $first}] \
    -number_of_straps [expr {$last - $first + 1}]
}

# Carry the bump supply on M8 and M9, the two rails 25 um apart under their bump arrays
# M8 is at pdngen's 2 um limit, because every bank draws its current along M8 from the bump columns. M8 carries no
# signal at the top, so each rail has two straps every 50 um, 12.5 um apart. The drop analysis draws each bank's
# current at its centre, and bank 3's centre lies 24 um from the nearest VDD bump column: with one strap a rail, its
# current ran that far along M8 (1.98% on VDD in top-route-8; 1.54% with the second strap, drawn on that layout).
add_pdn_stripe -grid top_grid -layer M8 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 12.5
add_pdn_stripe -grid top_grid -layer M8 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 25.0
add_pdn_stripe -grid top_grid -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 12.5

# Add a 2 um VDD strap on M8 along the lower edge of the first VDD bump row's pads, 7 um below the row, and M9 straps
# 7 um either side of every bump column. The spine's lowest 37 um, where both register files stand, had no VDD strap on
# M8. All the new M8 to M9 crossings lie under the 16 um pads, so the bump pins made from them stay within the pads.
add_pdn_stripe -grid top_grid -layer M8 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 30.5 -number_of_straps 1 -nets {VDD}
add_pdn_stripe -grid top_grid -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 5.5
add_pdn_stripe -grid top_grid -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 19.5

# Add a second low VDD strap on M8 across the middle of the register files, 3 um above the first VSS strap.
# It lies under the VSS bump row, so it carries no bump pin: the VDD M9 straps bring the current down to it from
# the first VDD bump row. Without it the staging register file's current ran down 15 um of M7 from the strap above
# (2.06% on VDD at its centre, top-route-6).
add_pdn_stripe -grid top_grid -layer M8 -width 2.0 -spacing 23.0 -pitch 50.0 -offset 17.5 -number_of_straps 1 -nets {VDD}
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}

# Space the M6 to M7 and M8 to M9 cuts wider than pdngen's default, which breaks the via spacing rules
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# Drop M7 straps onto the banks' M6 pins
# The drop analysis draws each bank's current at the middle of its M6 pins, which are 1.3 ohm/um, so the bank is fed
# almost only by the M7 straps near its centre line. The pairs run at 2.7 um for that reason.
define_pdn_grid -name bank_grid -voltage_domains CORE -macro -cells filter_bank -halo {0 0 0 0}
add_pdn_stripe -grid bank_grid -layer M7 -width 0.544 -spacing 0.48 -pitch 2.7 -offset 2.0
add_pdn_connect -grid bank_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank_grid -layers {M7 M8}

# Drop M5 straps of the register files' own onto their M4 rails
# Pairs at 1.35 um replace the cell grid's one or two over each macro and keep over 1.1 um clear of both edges,
# so the pins stay reachable on M4 and M5. At 2.7 um the staging register file's supply pin read 8 mV below the
# cells beside it (2.32% in all, top-route-5).
define_pdn_grid -name regfile_grid -voltage_domains CORE -macro -orient {R0 MY} \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid regfile_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.2
add_pdn_connect -grid regfile_grid -layers {M4 M5}
add_pdn_connect -grid regfile_grid -layers {M5 M6}
