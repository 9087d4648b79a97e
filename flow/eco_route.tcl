# POST-ROUTE REPAIR: ROUTING
# Routes the nets that eco.tcl left without wires, fills the rows, extracts
# and reports what the repair left, and writes 5_route.odb and its SDC for
# the finishing steps.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repaired.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_extract.tcl]

# GUIDES
# The detailed router keeps the wires of a net that has them and routes the
# others, but it assigns tracks to every guide first. Nets that keep their
# wires lose their guides, which cuts that step from every net to the few
# that are rerouted.
set cleared 0
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" && [llength [$net getGuides]] > 0 } {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    incr cleared
  }
}
utl::info FLW 743 "Guides cleared on $cleared routed nets."

# DETAILED ROUTING
source [file join [file dirname [info script]] reserved_check.tcl]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
if { $violations > 0 } {
  utl::error FLW 741 "$violations routing violations after the repair."
}

# FILL AND RESULT
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc

# WHAT THE REPAIR LEFT
extract_and_read 5_4_eco_after
eco_report "after repair"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
