# RESERVED M7 TRACKS
# Every fourth vertical M7 track, x = 0.016 + 0.256k um, belongs to the chip.
# An obstruction of one wire width covers each across the L, so the routers
# keep the normal spacing from it and use the three tracks in between.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
lassign $::env(NOTCH_AREA) notch_x notch_y

set reserved 0
for { set track 0 } { 0.016 + 0.256 * $track < $die_width } { incr track } {
  set x [expr { 0.016 + 0.256 * $track }]
  set top [expr { $x < $notch_x ? $die_height : $notch_y }]
  create_obstruction -layer M7 -region [list [expr { $x - 0.016 }] 0 [expr { $x + 0.016 }] $top]
  incr reserved
}
utl::info FLW 930 "Reserved $reserved M7 tracks."
