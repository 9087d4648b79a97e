# RESERVED M7 TRACKS
# The obstructions that the floorplan put on every fourth M7 track must still
# be there when the routers run. Each reserved track needs one obstruction of
# at least the wire width over the full height of the L at its x.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set half_width [expr { [$m7 getWidth] / 2 }]
set die [$block getDieArea]
lassign [lmap value $::env(NOTCH_AREA) { ord::microns_to_dbu $value }] notch_x notch_y

set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] == $m7 } {
    lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set missing 0
set tracks 0
for { set x [ord::microns_to_dbu 0.016] } { $x < [$die xMax] } { incr x [ord::microns_to_dbu 0.256] } {
  set top [expr { $x < $notch_x ? [$die yMax] : $notch_y }]
  set found 0
  foreach box $covered {
    lassign $box x0 y0 x1 y1
    if { $x0 <= $x - $half_width && $x1 >= $x + $half_width && $y0 <= [$die yMin] && $y1 >= $top } {
      set found 1
      break
    }
  }
  incr tracks
  if { !$found } {
    incr missing
  }
}
if { $missing > 0 } {
  utl::error FLW 710 "$missing of $tracks reserved M7 tracks have no routing obstruction."
}
utl::info FLW 711 "All $tracks reserved M7 tracks are obstructed."
