# TIMING REPAIR
# The stock flow leaves setup repair to the clock tree step. It runs here so
# that the placed database is judged after repair, then the cells are legalized
# again with the padding of this session.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# SUPPLIES
# Buffers from repair_design and repair_timing join no supply net until
# global_connect runs.
global_connect

# TIMING AT THE SLOW CORNER
# Ideal clocks with the SDC's uncertainty and derates, placement parasitics.
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report

# THRESHOLD VOLTAGE MIX
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && ![string match TAPCELL* $master] } {
    incr cells
    if { $vt == "SL" } {
      incr slvt
    }
  }
}
utl::info FLW 980 [format "SLVT %d of %d cells (%.1f%%)." $slvt $cells [expr { 100.0 * $slvt / $cells }]]
