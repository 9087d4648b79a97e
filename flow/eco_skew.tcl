# POST-ROUTE REPAIR, SECOND PASS
# The first pass resizes and buffers against parasitics that its own new
# nets lack, and the nets that it reroutes come out longer than it assumed:
# on the routed layout of 640d30f it estimated +5.0 ps of setup and routed
# read -20.9 ps at 15 endpoints. This pass starts from the first pass's
# routed and extracted result, after eco_swap.tcl has swapped thresholds on
# it once more with every wire kept. It repairs slew by driver size and
# load split (eco_slew.tcl), delays the clock of registers that
# still miss setup where their own launch paths have room, and repairs hold,
# so that no data net on a failing path is rerouted. It
# reads 5_6_eco_swapped.odb with 5_4_eco_after.spef and writes
# 5_6_eco_repaired.odb, which eco_route.tcl routes into 5_7_eco_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco_swapped.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5 }]
set eco_hold_margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5 }]

# PARASITICS
# The extraction of the first pass; the nets that this pass adds are timed
# with no wire, as in the first pass. A placement estimate for them ahead of
# the extraction stopped with EST-0104 (inconsistent parasitics state) on
# the database that eco_swap.tcl writes.
source [file join [file dirname [info script]] eco_extract.tcl]
read_parasitics 5_4_eco_after

source [file join [file dirname [info script]] eco_lock.tcl]

set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] routing_layers.tcl]
set_global_routing_layer_adjustment M2-M7 0
global_route -start_incremental

# SLEW
# Drivers resized and loads split on the first pass's extracted wires
# (eco_slew.tcl). A trial of slew repair by repair_design here, on the
# routed layout of 640d30f, buffered the 86-load select net of drain with
# BUFx24 cells whose routed wire then made drain/_2064_ 152 ps slow: routed,
# setup fell from -20.9 to -39.0 ps (TNS -1.30 ns).
source [file join [file dirname [info script]] eco_slew.tcl]

# CLOCK DELAYS FOR SETUP
# A register whose data pin still misses setup by the margin gets one
# buffer between its leaf net and its clock pin, which delays its capture.
# The delay also delays its launch. The buffer takes each delay cell below
# in turn; the one that leaves the larger of the worse of the two sides is
# kept, provided the register's own worst launch path then keeps
# setup and its capture gains. BUFx2 in LVT delays by about 15 ps at SS and
# in SLVT by less: on the routed layout of 23fdd47 the LVT delay alone
# would have left heap/level3_take_child[0]'s launch at -4.4 ps. The leaf
# net keeps its other registers, so no trunk is added; the hold repair
# below covers the later capture. Clock gate enables and ports are not
# delayed.
set delay_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set candidates {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin -sort_by_slack] {
  lappend candidates [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
proc launch_slack { clock_pin } {
  set paths [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1]
  if { [llength $paths] == 0 } {
    return 1000.0
  }
  return [get_property [lindex $paths 0] slack]
}
proc setup_slack { data_pin } {
  set paths [find_timing_paths -path_delay max -to $data_pin -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}
# Puts a delay cell between the register's leaf net and its clock pin and
# returns the buffer.
proc insert_clock_delay { inst clock_pins delay_cell index } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set clock_iterm [$inst findITerm CLK]
  set leaf_net [$clock_iterm getNet]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $delay_cell -load_pins $clock_pins \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name setup_clock_delay_$index -net_name setup_clock_delay_net_$index
  set delay_net [$clock_iterm getNet]
  set buffer [[$delay_net getFirstOutput] getInst]
  if { $delay_net == $leaf_net || ![string match setup_clock_delay_* [$buffer getName]] } {
    utl::error FLW 760 "No clock delay buffer ahead of [$inst getName]."
  }
  return $buffer
}
# Takes a delay back: the clock pin returns to the leaf net.
proc remove_clock_delay { inst buffer } {
  set clock_iterm [$inst findITerm CLK]
  set delay_net [$clock_iterm getNet]
  set leaf_net [[$buffer findITerm A] getNet]
  $clock_iterm disconnect
  [$buffer findITerm A] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $delay_net
  $clock_iterm connect $leaf_net
}
set delayed 0
set withdrawn 0
set index 0
foreach candidate $candidates {
  lassign $candidate pin_name slack
  if { ![regexp {^(.*)/D$} $pin_name -> reg_name] } {
    utl::info FLW 753 "$pin_name at [format %.1f $slack] ps is no register data pin; no clock delay."
    continue
  }
  set clock_pins [get_pins -quiet "$reg_name/CLK"]
  if { [llength $clock_pins] != 1 } {
    utl::info FLW 759 "$reg_name at [format %.1f $slack] ps has no clock pin CLK; no clock delay."
    continue
  }
  set inst [$block findInst [string map {"[" "\\[" "]" "\\]"} [get_full_name [get_cells -of_objects $clock_pins]]]]
  if { $inst == "NULL" } {
    utl::error FLW 758 "No instance for $reg_name."
  }
  # One buffer is inserted and its cell swapped through the list: a second
  # insertion on the same clock pin after a removal crashed the timer
  # (signal 11 in Search::findPathEnds).
  set buffer [insert_clock_delay $inst $clock_pins [lindex $delay_cells 0] $index]
  incr index
  set best_cell ""
  set best_worse -1000.0
  set tried {}
  foreach delay_cell $delay_cells {
    if { [[$buffer getMaster] getName] != $delay_cell } {
      replace_cell [get_cells [$buffer getName]] $delay_cell
    }
    set new_setup [setup_slack [get_pins "$reg_name/D"]]
    set new_launch [launch_slack $clock_pins]
    lappend tried [format "%s %.1f/%.1f ps" $delay_cell $new_setup $new_launch]
    set worse [expr { min($new_setup, $new_launch) }]
    if { $new_launch >= 0.0 && $new_setup > $slack && $worse > $best_worse } {
      set best_cell $delay_cell
      set best_worse $worse
    }
  }
  if { $best_cell == "" } {
    remove_clock_delay $inst $buffer
    utl::info FLW 754 [format "%s: setup %.1f ps; setup/launch with %s; no clock delay." \
      $reg_name $slack [join $tried ", "]]
    incr withdrawn
    continue
  }
  if { [[$buffer getMaster] getName] != $best_cell } {
    replace_cell [get_cells [$buffer getName]] $best_cell
  }
  $buffer setDoNotTouch 1
  utl::info FLW 755 [format "%s: setup %.1f ps now %.1f ps, its launch %.1f ps; clock delayed by %s (%s); tried %s." \
    $reg_name $slack [setup_slack [get_pins "$reg_name/D"]] [launch_slack $clock_pins] [$buffer getName] $best_cell \
    [join $tried ", "]]
  incr delayed
}
utl::info FLW 761 "$delayed clock delays, $withdrawn taken back."
eco_report "after $delayed clock delays"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end

# HOLD
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $eco_hold_margin -verbose

source [file join [file dirname [info script]] eco_commit.tcl]
orfs_write_db $::env(RESULTS_DIR)/5_6_eco_repaired.odb
