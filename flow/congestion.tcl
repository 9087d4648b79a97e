# CONGESTION
# Global route of the placed design, not saved, for its overflow and the
# places of overflow in the report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt

