# POST-ROUTE REPAIR: LEGALIZATION AND NETS TO REROUTE
# Sourced by eco.tcl and eco_skew.tcl after their repairs, inside their
# incremental global route, which it ends.
# LEGALIZATION
# Resized cells are set free; new cells are free already.
set changed_cells 0
set swapped_cells 0
proc footprint { master } {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
  return $base
}
proc cell_shape { entry } {
  lreplace $entry 0 0 [footprint [lindex $entry 0]]
}
foreach inst [$block getInsts] {
  if { ![dict exists $old_cells $inst] } {
    continue
  }
  if { [footprint [[$inst getMaster] getName]] != [footprint [lindex [dict get $old_cells $inst] 0]] } {
    $inst setPlacementStatus PLACED
    incr changed_cells
  } elseif { [[$inst getMaster] getName] != [lindex [dict get $old_cells $inst] 0] } {
    incr swapped_cells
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
    if { [cell_shape $now] != [cell_shape [dict get $old_cells $inst]] } {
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
utl::info FLW 740 "[expr { [llength [$block getInsts]] - [dict size $old_cells] }] cells added, $changed_cells resized, $swapped_cells swapped in threshold only,\
  [llength $moved_cells] changed or moved; $destroyed nets to reroute."
global_route -end_incremental

set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
utl::info FLW 742 "$unrouted nets without wires after global routing."
