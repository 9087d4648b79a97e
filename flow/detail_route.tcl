# DETAILED ROUTING
# ORFS's own step with its arguments, on the database whose clock trunks
# flow/trunk_route.tcl and flow/trunk_pass.tcl have routed. The router moves
# routed wires where it finds that useful, the trunks' too (35 trunk
# segments left M6 and M7 so on 501affa), so the trunks are held for the run
# (flow/trunk_hold.tcl) and released after it. A trunk that the trunk passes
# left with a routing violation (property trunk_violation) is routed here
# with the rest. The passes' properties go before the database is written.
utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_trunks.odb 5_1_grt.sdc
source [file join [file dirname [info script]] reserved_check.tcl]
source [file join [file dirname [info script]] trunk_hold.tcl]
set_propagated_clock [all_clocks]

proc trunk_property { net name } {
  set property [odb::dbIntProperty_find $net $name]
  return [expr { $property == "NULL" ? 0 : [$property getValue] }]
}
set all_trunks [trunk_nets [ord::get_db_block]]
set trunks [lmap net $all_trunks { if { [trunk_property $net trunk_violation] } continue else { set net } }]
set held [trunk_hold $trunks]
utl::info FLW 804 "$held of [llength $all_trunks] clock trunk nets held for the main routing."

log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5

trunk_release $trunks
foreach net $all_trunks {
  foreach name {trunk_tries trunk_violation} {
    set property [odb::dbIntProperty_find $net $name]
    if { $property != "NULL" } {
      odb::dbProperty_destroy $property
    }
  }
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
