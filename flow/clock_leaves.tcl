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
# The leaf-balancing buffers that the tree builder puts ahead of a leaf
# driver stayed where they were: on the tree database of 29b7631, 39 of 568
# stood 15 to 67 um from the driver they feed, and drove that wire with a
# BUFx2 (108 ps of slew); the leaves behind them came up to 130 ps late and
# launched the worst setup paths. A balancing buffer that feeds only a moved
# driver now moves with it (41 on that database). Routed and extracted, the
# slow-corner setup went from -68.1 to -51.3 ps, hold at SS from -16.6 ps to
# met, and the port skew from 64.5 to 52.3 ps.
set leaf_reach 15.0
set moved 0
set balance_moved 0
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
    # Balancing buffers that feed only this driver move with it.
    set follower $inst
    while { 1 } {
      set input ""
      foreach iterm [$follower getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          set input [$iterm getNet]
        }
      }
      if { $input == "" || [llength [$input getITerms]] != 2 } {
        break
      }
      set feeder ""
      foreach iterm [$input getITerms] {
        if { [$iterm isOutputSignal] } {
          set feeder [$iterm getInst]
        }
      }
      if { $feeder == "" || ![string match clock_balance_* [$feeder getName]] } {
        break
      }
      $feeder setLocation $median_x $median_y
      incr balance_moved
      set follower $feeder
    }
  }
}
utl::info FLW 733 "$moved of $leaf_count leaf drivers moved to their registers, with $balance_moved balancing buffers."

# CLOCK GATES BESIDE THEIR TREES
# The tree builder starts each gated tree at its registers and leaves the
# clock gate where placement put it. On the routed database of d0728ce two
# gates stood far from the root buffer that is their only load:
# heap/u_level4/node[3] 52 um away, east of the level 4 macros with its
# registers west of them, and heap/u_level3/node[2] 30 um away. The gate's
# x1 output then drove 13.5 fF, its output slew was 210 ps at SS, and that
# branch came 116 ps after the registers it feeds, which cost -84.6 ps of
# setup and -39.0 ps of hold at sign-off. Each gate that stands more than
# the leaf reach from the median of its loads moves to that median, so that
# the tree's strong buffer drives the long wire instead. The legalization
# that follows places it on the nearest free site.
set gates_moved 0
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if { $lib_cell == "" || [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter] } {
    continue
  }
  set gated ""
  set is_gate 0
  foreach iterm [$inst getITerms] {
    set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
    if { $lib_pin == "" } {
      continue
    }
    if { [$iterm isInputSignal] && [get_property $lib_pin is_clock] && ![get_property $lib_pin is_register_clock] } {
      set is_gate 1
    }
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set gated [$iterm getNet]
    }
  }
  if { !$is_gate || $gated == "" } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if { [$iterm getInst] == $inst } {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  if { [llength $xs] == 0 } {
    continue
  }
  incr gate_count
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set median_x [lindex $xs [expr { [llength $xs] / 2 }]]
  set median_y [lindex $ys [expr { [llength $ys] / 2 }]]
  lassign [$inst getLocation] x y
  if { abs($x - $median_x) + abs($y - $median_y) > [ord::microns_to_dbu $leaf_reach] } {
    utl::info FLW 735 "Clock gate [$inst getName] moved [format %.1f [expr { (abs($x - $median_x) + abs($y - $median_y)) / double([ord::microns_to_dbu 1.0]) }]] um to its loads."
    $inst setLocation $median_x $median_y
    incr gates_moved
  }
}
utl::info FLW 734 "$gates_moved of $gate_count clock gates moved to their loads."
