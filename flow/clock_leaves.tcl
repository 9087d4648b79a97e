# LEAF DRIVERS BESIDE THEIR REGISTERS
# The tree builder places some leaf buffers inside a macro, and legalization
# then moves them to the far side of it. On the tree database of d49ad0d, 53
# of 1,088 leaf drivers stood more than 15 um from the median of their
# registers, most at x = 150 um east of the level 3 and 4 macros with their
# registers in the channel west of them. Routed, one such leaf took 160 um
# of wire around the macro, its farthest clock pin saw 260 ps of slew at TT,
# and the scan paths into those registers missed hold by up to 82 ps.
# Each such driver moves to the median of its registers; the legalization
# that follows places it on the nearest free site.
set leaf_reach 15.0
set moved 0
set leaf_count 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set xs {}
  set ys {}
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
      continue
    }
    set master [[$iterm getInst] getMaster]
    set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
    if { $lib_pin != "" && [get_property $lib_pin is_register_clock] && ![$master isBlock] } {
      lassign [$iterm getAvgXY] - x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] == 0 || $driver == "" } {
    continue
  }
  set inst [$driver getInst]
  set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if { $lib_cell == "" || ![get_property $lib_cell is_buffer] } {
    continue
  }
  incr leaf_count
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set median_x [lindex $xs [expr { [llength $xs] / 2 }]]
  set median_y [lindex $ys [expr { [llength $ys] / 2 }]]
  lassign [$driver getAvgXY] - x y
  if { abs($x - $median_x) + abs($y - $median_y) > [ord::microns_to_dbu $leaf_reach] } {
    $inst setLocation $median_x $median_y
    incr moved
  }
}
utl::info FLW 733 "$moved of $leaf_count leaf drivers moved to their registers."
