# PARASITICS OF THE ROUTED DATABASE
# Writes 5_4_eco_before.spef for eco.tcl and writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_clear.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] eco_extract.tcl]
extract_and_read 5_4_eco_before
eco_report "before repair"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
