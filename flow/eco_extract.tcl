# EXTRACTION AND REPORT FOR THE POST-ROUTE REPAIR
# Shared by eco.tcl and eco_route.tcl.

# EXTRACTION
# Extraction rewrites every wire of the database in its own order, and the
# detailed router then reads the rewritten wires as full of shorts and
# spacing errors (1,158,400 in a third of a first pass). So the database of
# a session that extracts is never written for routing.
# The kit's extraction rules know no via resistance, so each cut gets the
# platform's own figure from setRC.tcl, in ohms. The rules hold one corner;
# both timing corners read the same parasitics.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
proc extract_and_read { name } {
  set spef $::env(OBJECTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_parasitics $name
}

proc read_parasitics { name } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/$name.spef
  }
}

proc eco_report { title } {
  puts "ECO $title"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators
  puts "ECO $title slew violations: [sta::max_slew_violation_count]"
  puts "ECO $title capacitance violations: [sta::max_capacitance_violation_count]"
}
