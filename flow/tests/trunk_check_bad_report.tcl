# Test of flow/trunk_check.tcl on reports that it cannot read: replaces
# drt::check_drc by a copy of the report named in BAD_REPORT, then runs the
# step. Run by trunk_check_bad_report.sh, which expects it to fail.
rename ::drt::check_drc {}
proc ::drt::check_drc { args } {
  set out [lindex $args [expr { [lsearch $args -output_file] + 1 }]]
  file copy -force $::env(BAD_REPORT) $out
}
source [file join [file dirname [file dirname [file normalize [info script]]]] trunk_check.tcl]
