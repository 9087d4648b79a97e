source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(OWN_MODE)
set failures {}

proc fail { message } {
  lappend ::failures $message
}

# Area of the core L: the core box less the notch, which the core margin
# moves down and to the left.
proc core_l_area { block } {
  lassign $::env(NOTCH_AREA) notch_x notch_y
  set core [$block getCoreArea]
  set margin [ord::dbu_to_microns [$core xMin]]
  expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]
    - ([ord::dbu_to_microns [$core xMax]] - $notch_x + $margin)
    * ([ord::dbu_to_microns [$core yMax]] - $notch_y + $margin) }
}

# Standard cells without fill, decap and taps, and macros.
proc placed_areas { block } {
  set cells 0.0
  set macros 0.0
  set count 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    if { [$master isBlock] } {
      set macros [expr { $macros + $area }]
    } elseif { [$master getType] == "CORE" } {
      set cells [expr { $cells + $area }]
      incr count
      if { [string match *_ASAP7_75t_SL [$master getName]] } {
        incr slvt
      }
    }
  }
  list $cells $macros $count $slvt
}

read_db $::env(OWN_DB)
set block [ord::get_db_block]

# STARTING UTILIZATION
# The outline is sized for 52% of the L with the scan flip-flops in place and
# before any repair, which is the floorplan's database. Rows and sites round
# the outline, and the RTL moves the cell area until it is frozen, so the
# figure must lie within one point of the target.
if { $mode == "func" } {
  if { ![file exists $::env(OWN_START_DB)] } {
    fail "no starting database $::env(OWN_START_DB)"
  } else {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $::env(OWN_START_DB)
    set start_block [[$start_db getChip] getBlock]
    lassign [placed_areas $start_block] cells macros
    set utilization [expr { 100.0 * ($cells + $macros) / [core_l_area $start_block] }]
    puts [format "TARGET start_utilization_pct %.1f (cells %.0f um2, macros %.0f um2, limit 51.0 to 53.0)" \
      $utilization $cells $macros]
    if { $utilization < 51.0 || $utilization > 53.0 } {
      fail [format "starting utilization %.1f%% is not 52 +- 1%%" $utilization]
    }
    odb::dbDatabase_destroy $start_db
  }
}

# FINAL UTILIZATION AND SLVT SHARE
# SLVT is counted over standard cells, fill, decap and taps left out.
if { $mode == "func" } {
  lassign [placed_areas $block] cells macros count slvt
  puts [format "TARGET final_utilization_pct %.1f (cells %.0f um2, macros %.0f um2, not limited)" \
    [expr { 100.0 * ($cells + $macros) / [core_l_area $block] }] $cells $macros]
  set share [expr { 100.0 * $slvt / $count }]
  puts [format "TARGET slvt_pct %.1f (%d of %d cells, limit 32.0)" $share $slvt $count]
  if { $share > 32.0 } {
    fail [format "SLVT share %.1f%% over 32%%" $share]
  }
}

# CONSTRAINTS
# Clock-path slew limits are recorded as the SDC sets them, since OpenSTA
# does not report them back. set_max_transition -clock_path ends in
# set_slew_limit_clk with the path type clk.
set clock_slew_limits {}
rename ::sta::set_slew_limit_clk ::sta::own_set_slew_limit_clk
proc ::sta::set_slew_limit_clk { clock rise_fall path_type min_max slew } {
  if { $path_type == "clk" && $min_max == "max" } {
    lappend ::clock_slew_limits [list $slew [get_name $clock]]
  }
  ::sta::own_set_slew_limit_clk $clock $rise_fall $path_type $min_max $slew
}
set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]

# CLOCK SLEW
# Only where the SDC limits the slew on clock paths: the slew at every pin of
# every clock's nets (buffers, gates, muxes and register clock pins), rising
# and falling, at each corner of this mode.
if { [llength $clock_slew_limits] == 0 } {
  puts "TARGET clock_slew_$mode not limited by the SDC"
} else {
  # The final SPEF at every corner. An empty OWN_SPEF, for a database that has
  # none yet, estimates the parasitics from placement.
  if { $::env(OWN_SPEF) != "" } {
    foreach corner [sta::scenes] {
      read_spef -corner $corner $::env(OWN_SPEF)
    }
    puts "parasitics from $::env(OWN_SPEF)"
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
  }

  set limit [sta::time_sta_ui [tcl::mathfunc::min {*}[lmap entry $clock_slew_limits { lindex $entry 0 }]]]
  set clock_pins {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical *]] {
    if { [sta::is_clock $pin] } {
      lappend clock_pins $pin
    }
  }
  if { [llength $clock_pins] == 0 } {
    fail "no clock pin found in $mode"
  }
  foreach scene_name [sta::scenes] {
    set scene [list [sta::find_scene $scene_name]]
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $clock_pins {
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set slew [$vertex slew_scenes_string $edge $scene max 0 3]
          if { $slew > $worst } {
            set worst $slew
            set worst_pin [get_full_name $pin]
          }
          if { $slew > $limit } {
            incr over
          }
        }
      }
    }
    puts [format "TARGET clock_slew_%s_%s %.1f at %s (%d pins, limit %.1f)" $mode $scene_name \
      $worst $worst_pin [llength $clock_pins] $limit]
    if { $over > 0 } {
      fail [format "%d clock pin slews over %.1f in %s at %s" $over $limit $mode $scene_name]
    }
  }
}

# VERDICT
foreach failure $failures {
  puts "TARGET FAIL $failure"
}
if { [llength $failures] > 0 } {
  exit 1
}
puts "TARGET PASS $mode"
