# THRESHOLD SWAPS AFTER ROUTING
# A cell swapped to another threshold of the same size keeps its pins and
# its outline (the kit's L, SL and R views differ only in the implant layer),
# so the routed wires stay and the extracted parasitics still hold. The
# post-route repair swaps first, in a session of its own whose incremental
# global route is never ended: ending it removes the wires of every net that
# it marked dirty. The first pass reads 5_3_clear.odb and writes
# 5_4_eco_swapped.odb; the make rules name the files of the second.
source $::env(SCRIPTS_DIR)/load.tcl
set swap_in [expr { [info exists ::env(ECO_SWAP_IN)] ? $::env(ECO_SWAP_IN) : "5_3_clear.odb" }]
set swap_spef [expr { [info exists ::env(ECO_SWAP_SPEF)] ? $::env(ECO_SWAP_SPEF) : "5_4_eco_before" }]
set swap_out [expr { [info exists ::env(ECO_SWAP_OUT)] ? $::env(ECO_SWAP_OUT) : "5_4_eco_swapped.odb" }]
load_design $swap_in 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5 }]
source [file join [file dirname [info script]] eco_extract.tcl]
read_parasitics $swap_spef
set_dont_use $::env(DONT_USE_CELLS)
# The scan flop's SLVT view may replace its LVT view here. On the routed
# layout of 501affa the two endpoints that missed setup at SS,
# heap/level3_take_child[0] and [2] (-6.4 and -4.1 ps), had short paths on
# both sides of the register, so a clock delay could not close them; the
# SLVT view's shorter setup time and clock-to-output did: on that layout's
# second-pass input, swaps that could take this view moved five launch
# registers of heap/u_level4 and read +5.9 and +8.0 ps at the two
# endpoints before routing (the flow's extraction); without it, that layout
# read the misses above once routed. The flow's DONT_USE_CELLS keeps scan flops out of synthesis and
# repair, which would add them in place of plain flops; a swap keeps the
# cell a scan flop.
unset_dont_use [get_lib_cells */SDFHx1_ASAP7_75t_SL]
proc unwired_nets { } {
  set unwired 0
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      incr unwired
    }
  }
  return $unwired
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
}
set unwired_before [unwired_nets]
# The resizer's swaps call back into the global router, which must be set
# up for incremental routing or it crashes (signal 11 in addDirtyNet), and
# which removes the wires of every net on a swapped cell (1,077 nets in a
# trial). The wires are detached from their nets for the swaps and attached
# again after them; the incremental route is never ended. Timing reads the
# extracted parasitics, not the wires.
source [file join [file dirname [info script]] routing_layers.tcl]
global_route -start_incremental
set held_wires {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    $wire detach
    lappend held_wires $wire $net
  }
}
utl::info FLW 751 "[expr { [llength $held_wires] / 2 }] wires held during the swaps."
# A cell whose views are all barred by DONT_USE_CELLS (*x1p*, *xp*: the hold
# buffers HB*xp67 that the hold repairs free for themselves) has no threshold
# twin to go to. On the layout of fd765fc the second pass's swaps replaced
# the hold buffer hold16312 (HB4xp67_ASAP7_75t_L) by BUFx4_ASAP7_75t_SL, a
# cell with other pins and outline, and the check below stopped the flow
# (FLW-0747). Such cells are held do-not-touch during the swaps, and only
# those that were not do-not-touch already are released after them.
set barred {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master getType] == "CORE" && ![$inst isDoNotTouch] \
      && ([string match *x1p*_ASAP7* $name] || [string match *xp*_ASAP7* $name]) } {
    $inst setDoNotTouch 1
    lappend barred $inst
  }
}
utl::info FLW 768 "[llength $barred] cells without a threshold twin held during the swaps."
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -skip_pin_swap -skip_last_gasp -verbose
foreach inst $barred {
  $inst setDoNotTouch 0
}

# CAPTURE REGISTERS
# The swaps above change the cells that drive a failing path, never the
# register that captures it. On the routed layout of 23fdd47 the second
# pass left heap/level3_take_child[0] at -2.2 ps with its launch register
# and the cells between already SLVT and its own scan flop LVT, and sign-off
# read -2.05 ps there. A scan flop whose data pin still misses the margin
# takes the SLVT view here. The view is faster on both sides, so its own
# launch paths gain too; the hold repair after this step covers its capture.
set captures 0
# The paths are read first: a cell swap frees the path objects.
set capture_pins {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin -sort_by_slack] {
  lappend capture_pins [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
foreach capture $capture_pins {
  lassign $capture pin_name slack
  if { ![regexp {^(.*)/D$} $pin_name -> reg_name] } {
    continue
  }
  set pin [get_pins $pin_name]
  set cell [get_cells -of_objects $pin]
  if { [get_property $cell ref_name] != "SDFHx1_ASAP7_75t_L" } {
    continue
  }
  replace_cell $cell SDFHx1_ASAP7_75t_SL
  set new_slack [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
  utl::info FLW 766 [format "%s: setup %.1f ps now %.1f ps with the SLVT view." $reg_name $slack $new_slack]
  incr captures
}
utl::info FLW 767 "$captures capture registers swapped to the SLVT view."
foreach { wire net } $held_wires {
  if { [$net getWire] != "NULL" } {
    utl::error FLW 752 "[$net getName] has a wire again before its own is attached."
  }
  $wire attach $net
}
eco_report "after threshold swaps"
set swapped 0
foreach inst [$block getInsts] {
  if { ![dict exists $masters $inst] } {
    utl::error FLW 746 "The threshold swaps added [$inst getName]."
  }
  set old [dict get $masters $inst]
  set new [[$inst getMaster] getName]
  if { $old == $new } {
    continue
  }
  if { [regsub {_ASAP7_75t_(L|SL|R)$} $old {}] != [regsub {_ASAP7_75t_(L|SL|R)$} $new {}] } {
    utl::error FLW 747 "[$inst getName] changed from $old to $new, not in threshold only."
  }
  incr swapped
}
set unwired_after [unwired_nets]
if { $unwired_after != $unwired_before } {
  utl::error FLW 748 "$unwired_before nets without wires before the swaps and $unwired_after after."
}
utl::info FLW 749 "$swapped cells swapped in threshold only; $unwired_after nets without wires."
orfs_write_db $::env(RESULTS_DIR)/$swap_out
