# POST-ROUTE REPAIR: CELLS HELD IN PLACE
# Sourced by eco.tcl and eco_skew.tcl ahead of their repairs, with $block
# set; eco_commit.tcl reads what it records.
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
