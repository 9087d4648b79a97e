# POST-ROUTE REPAIR
# Global-route parasitics misjudge the routed design: on the routed database
# of d0728ce the stage at global route read -2.5 ps of setup, and sign-off's
# extraction -84.6 ps, 164 endpoints, with 136 pins over the slew limit. This
# stage extracts the routed database, repairs slew, setup and hold against
# those parasitics at both corners, legalizes only the new and changed cells,
# reroutes the nets that they touch, and extracts once more to report what
# the repair left. It reads 5_3_fillcell.odb with the parasitics that
# eco_parasitics.tcl extracted, and writes 5_4_eco_repaired.odb, which
# eco_route.tcl routes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5 }]
set eco_hold_margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5 }]

source [file join [file dirname [info script]] eco_extract.tcl]
# New and changed nets have no extracted parasitics, and the repair times
# them with no wire (EST-0027): on the clean build of 29b7631 it estimated
# +5.0 ps of setup and routed read -48.8 ps. A trial that set the placement
# estimate ahead of the extracted parasitics repaired with 76 setup buffers
# instead of 2, the incremental route sent some of their nets round on M2
# and M3 (heap/u_level4/_3298_: guides from y = 51 to 117 um for pins
# between 51 and 55 um), and routed it read -267.1 ps. The estimate is left
# out until the rerouted nets keep direct guides.
read_parasitics 5_4_eco_before

# WHAT MAY MOVE
# Every placed cell is locked, so that the legalization after the repair
# moves only the cells that the repair adds or resizes. The cells' old
# masters, places and connections are kept to find the nets to reroute.
remove_fillers
set old_status [dict create]
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_status $inst [$inst getPlacementStatus]
  dict set old_cells $inst [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set old_pins [dict create]
foreach net [$block getNets] {
  dict set old_pins $net [net_pins $net]
}

# REPAIR
# ORFS sets the cell bans in each stage's own script, so this one sets them
# too. Without them a trial repair buffered long wires with HB1xp67 cells
# and read -299.8 ps once routed. Hold repair may use the HB cells, as after
# the tree.
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] routing_layers.tcl]

# LAYER ADJUSTMENTS FOR THE INCREMENTAL ROUTE
# The incremental global route routes the nets of new cells and new
# connections; a net whose cell was only resized or moved keeps its guides
# from global routing. It starts from a routed database, and with the
# adjustments of global routing it detoured the nets that it routed: on the
# clean build of 29b7631 the rerouted nets' guides came to 2.7 times their
# half-perimeter (68.6 against 25.4 mm over 1,052 nets; heap/u_level4/
# net10824 506 um for 58 um), and the routed result read -557.9 ps. Without
# adjustments the same repair left 954 nets to reroute with guides of 2.06
# times their half-perimeter, near the 1.97 of the whole design at global
# routing, and routed and extracted it read -48.8 ps of setup at SS against
# -68.1 ps before it, hold +5.0 ps against -17.1 ps, and 40 slew misses
# against 137 (the flow's own extraction with the sign-off SDC of the func
# mode). Clearing every kept net's guides changed none of the routes that
# it made, so the kept guides are not what fills its capacity. Where the
# upper layers are full it still routes on M2 and M3 (runs/10).
set_global_routing_layer_adjustment M2-M7 0
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning -verbose
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# LEGALIZATION
# Resized cells are set free; new cells are free already.
set changed_cells 0
foreach inst [$block getInsts] {
  if { ![dict exists $old_cells $inst] } {
    continue
  }
  if { [[$inst getMaster] getName] != [lindex [dict get $old_cells $inst] 0] } {
    $inst setPlacementStatus PLACED
    incr changed_cells
  }
}
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if { [dict exists $old_status $inst] } {
    $inst setPlacementStatus [dict get $old_status $inst]
  }
}
global_connect

# NETS TO REROUTE
# A net is rerouted when its pins changed, or when a cell on it was resized
# or moved.
set moved_cells {}
foreach inst [$block getInsts] {
  if { [dict exists $old_cells $inst] } {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if { $now != [dict get $old_cells $inst] } {
      lappend moved_cells $inst
    }
  }
}
set reroute [dict create]
foreach inst $moved_cells {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      dict set reroute [$iterm getNet] 1
    }
  }
}
foreach net [$block getNets] {
  if { ![dict exists $old_pins $net] || [net_pins $net] != [dict get $old_pins $net] } {
    dict set reroute $net 1
  }
}
set destroyed 0
foreach net [dict keys $reroute] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 740 "[expr { [llength [$block getInsts]] - [dict size $old_cells] }] cells added, $changed_cells resized,\
  [llength $moved_cells] changed or moved; $destroyed nets to reroute."
global_route -end_incremental

set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
utl::info FLW 742 "$unrouted nets without wires after global routing."
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
