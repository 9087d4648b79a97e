# HEAP MACROS
# Every fakeram pin lies on the west edge of the master (R0), on M4, with read
# data at the south end and the address near the north end. Each pair faces
# a shared channel: the west macro is turned to face east (MY or R180), the
# east one faces west (R0 or MX).
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set core [$block getCoreArea]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_east [ord::dbu_to_microns [$core xMax]]

proc macros_of { master pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  set found [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
  if { [llength $found] == 0 } {
    utl::error FLW 920 "No $master matches $pattern."
  }
  return $found
}

# Channel widths from pin and hold-cell counts. The read ports of levels 3
# and 4 meet in the centre channel, so 1,024 read nets leave a band 27 um tall
# there, and 1,056 macro inputs need room for about five BUFx2 hold cells
# each (385 um2). At 24.3 um the channel offers about 1,450 vertical tracks on
# M3, M5 and the free M7 tracks; at 14 um (845 tracks) global routing
# overflowed there. A 256x128 pair puts 512 read and write nets and 276
# inputs into its own channel.
set pair_channel 24.3
set level5_channel 13.5
set gap 2.16

# LEVELS 3 AND 4
# A 2 x 2 block in the south-east corner of the west part. Level 3 is the
# upper row, so its address pins, driven by the stage of level 1, face north
# towards the root and level 1 beside the lanes. Level 3 reads out at the
# bottom of its row and level 4, mirrored in y, at the top of its row, so both
# read ports meet at the middle of the centre channel, where the shared stage
# of levels 2 and 3 takes each word and addresses the next level. The block
# ends west of the clock pins at 0.55 W, which leaves a column for the stage of
# levels 4 and 5 and the clock entry at the inner corner of the L.
set wide_master [[lindex [macros_of fakeram7_64x256 *] 0] getMaster]
set wide_width [ord::dbu_to_microns [$wide_master getWidth]]
set wide_height [ord::dbu_to_microns [$wide_master getHeight]]
set block_east [expr { 0.55 * $die_width - 3.0 }]
set block_west [expr { $block_east - 2 * $wide_width - $pair_channel }]
set row_y $core_south
foreach { level west_orientation east_orientation } {4 R180 MX 3 MY R0} {
  lassign [macros_of fakeram7_64x256 *level${level}*] west east
  place_macro -macro_name [$west getName] -location [list $block_west $row_y] \
    -orientation $west_orientation
  place_macro -macro_name [$east getName] -location [list [expr { $block_east - $wide_width }] $row_y] \
    -orientation $east_orientation
  set row_y [expr { $row_y + $wide_height + $gap }]
}

# LEVEL 5
# Two pairs side by side in the south-east leg, flush with the south and east
# edges. Their read data comes out at the south end, level with the level 4
# read port, beside the stage of levels 4 and 5 that takes both. The address,
# driven from the centre channel, sits near the top of the leg.
set tall_master [[lindex [macros_of fakeram_256x128 *] 0] getMaster]
set tall_width [ord::dbu_to_microns [$tall_master getWidth]]
set x [expr { $core_east - $tall_width }]
foreach { west east } [macros_of fakeram_256x128 *level5*] {
  place_macro -macro_name [$east getName] -location [list $x $core_south] -orientation R0
  set x [expr { $x - $level5_channel - $tall_width }]
  place_macro -macro_name [$west getName] -location [list $x $core_south] -orientation MY
  set x [expr { $x - $gap - $tall_width }]
}
