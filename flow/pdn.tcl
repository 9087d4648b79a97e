# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 carries only minimum-width straps on the middle free track between two
# reserved tracks (x = 0.144 + 0.256k um), so every M7 shape and every V6 and
# V7 cut of the grid stays clear of the chip's tracks. A wider strap would
# need 72 nm to a neighbour and would cover a reserved track.
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set m7_offset [expr { fmod(0.144 - $core_x + 2.56, 0.256) }]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.224 -pitch 5.376 -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.0 -spacing 4.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default cut arrays here break the V6, V7 and V8 spacing of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The fakeram supply pins are M4 bars across the whole macro. M5 straps over
# them join the core grid's M6.
define_pdn_grid -name macros -macro -cells {fakeram7_64x256 fakeram_256x128} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
