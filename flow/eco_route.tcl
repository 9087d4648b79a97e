# POST-ROUTE REPAIR: ROUTING
# Routes the nets that a repair pass left without wires, fills the rows,
# writes the routed database, and extracts and reports what the pass left.
# The first pass reads 5_4_eco_repaired.odb and writes 5_5_eco_route.odb
# with 5_4_eco_after.spef; the make rules name the files of the second.
source $::env(SCRIPTS_DIR)/load.tcl
set route_in [expr { [info exists ::env(ECO_ROUTE_IN)] ? $::env(ECO_ROUTE_IN) : "5_4_eco_repaired.odb" }]
set route_out [expr { [info exists ::env(ECO_ROUTE_OUT)] ? $::env(ECO_ROUTE_OUT) : "5_5_eco_route.odb" }]
set route_spef [expr { [info exists ::env(ECO_ROUTE_SPEF)] ? $::env(ECO_ROUTE_SPEF) : "5_4_eco_after" }]
load_design $route_in 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_extract.tcl]

# GUIDES
# Every net keeps its guides. The router keeps the wires of a net that has
# them and routes the rest, but a kept net that it must rip up near a new
# cell needs its guides, or it stops on a pin without an access point
# (DRT-1231): a trial with the guides of the kept nets cleared stopped so on
# heap/level1_node[0].stored[90] in its first pass.

# NETS TO ROUTE AGAIN
# A pin can be left without an access point in the router's first pass
# although neither its cell nor its net changed (DRT-1231). The make rule
# then lists the pin and repeats this step, which reroutes the pin's net
# whole.
set retry_pins $::env(OBJECTS_DIR)/[file rootname $route_out]_reroute.txt
if { [file exists $retry_pins] } {
  set file [open $retry_pins]
  foreach pin [split [string trim [read $file]] "\n"] {
    set iterm [$block findITerm $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      utl::error FLW 744 "No net on pin $pin."
    }
    set net [$iterm getNet]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 745 "[$net getName] on $pin rerouted whole."
  }
  close $file
}

# DETAILED ROUTING
# The clock trunks that kept their wires through the repair are held
# (flow/trunk_hold.tcl), since the router otherwise moves them: on the
# routed database of 23fdd47 the first pass's routing took eight trunks off
# M6 and M7 (11 segments) while it repaired violations against them. The
# router does not count a wire inside a held trunk's end-of-line keep-out
# or corner spacing (488 such violations reached sign-off on dcd6fc7), so
# the clearance after the last repair pass (flow/trunk_clear.tcl) moves
# those wires. A trunk whose wire the repair removed is routed freely.
source [file join [file dirname [info script]] reserved_check.tcl]
source [file join [file dirname [info script]] trunk_hold.tcl]
set trunks [lmap net [trunk_nets $block] { if { [$net getWire] == "NULL" } continue else { set net } }]
set held [trunk_hold $trunks]
utl::info FLW 806 "$held clock trunk nets held for the routing after the repair."
detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname $route_out]_drc.rpt \
  -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
trunk_release $trunks
if { $violations > 0 } {
  utl::error FLW 741 "$violations routing violations after the repair."
}

# FILL AND RESULT
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
orfs_write_db $::env(RESULTS_DIR)/$route_out

# WHAT THE REPAIR LEFT
extract_and_read $route_spef
eco_report "after repair"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
