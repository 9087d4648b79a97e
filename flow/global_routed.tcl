# TIMING AT GLOBAL ROUTE
# Propagated clocks and global route parasitics, setup at the slow corner and
# hold at the fast one.
estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/5_global_route_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
