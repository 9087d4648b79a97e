# NOTCH
# The core polygon already leaves the notch without rows. The blockage and the
# obstructions keep repair, the routers and the abstract out of it as well.
set notch $::env(NOTCH_AREA)
create_blockage -region $notch
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  create_obstruction -region $notch -layer $layer
}

# ROWS
set block [ord::get_db_block]
lassign [lmap value $notch { ord::microns_to_dbu $value }] notch_x0 notch_y0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] > $notch_x0 && [$box yMin] >= $notch_y0 } {
    utl::error FLW 901 "Row [$row getName] reaches into the notch."
  }
}
