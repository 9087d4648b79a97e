# CLOCK TRUNKS: VIOLATIONS BETWEEN TRUNKS
# Each trunk pass (flow/trunk_pass.tcl) routes a few trunks with every other
# trunk held as special wiring, and the router reports no violation between
# a net that it routes and a held trunk's fixed wiring in some rules (run
# record *Clock trunk clearance with the trunks held*): on routed 10
# (dcd6fc7) two pairs of trunks kept such violations to sign-off
# (clknet_0_heap/level2_node[4].entry_clk with clock_balance_256_net on M4,
# clknet_leaf_5_core_clk with clock_balance_133_net on M6).
#
# After the trunk passes this step checks the trunks' database with
# drt::check_drc, all trunks as routed nets and no other net routed yet.
# Of each pair of trunks that a marker names, with no other net, the trunk
# with fewer pins gets the property trunk_violation, so that the next trunk
# pass routes it again inside its pin windows. Reads TRUNK_CHECK_IN, writes
# TRUNK_CHECK_OUT and the number of trunks marked to TRUNK_CHECK_FOUND.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRUNK_CHECK_IN) 5_1_grt.sdc
source [file join [file dirname [info script]] trunk_hold.tcl]
set block [ord::get_db_block]
set trunks [trunk_nets $block]
set is_trunk [dict create]
foreach net $trunks {
  dict set is_trunk [$net getName] 1
}

set report $::env(REPORTS_DIR)/[file rootname [file tail $::env(TRUNK_CHECK_IN)]]_check.rpt
drt::check_drc -output_file $report -marker_name trunk_check
set file [open $report]
set lines [split [read $file] "\n"]
close $file
set markers 0
set pairs 0
set marked [dict create]
for { set i 0 } { $i < [llength $lines] } { incr i } {
  set line [lindex $lines $i]
  if { ![regexp {^violation type: (.*)$} $line -> type] } {
    if { [string trim $line] != "" && ![regexp {^\s+(srcs:|bbox =)} $line] } {
      utl::error FLW 821 "Unread line [expr { $i + 1 }] of $report: $line"
    }
    continue
  }
  incr markers
  set srcs [lindex $lines [expr { $i + 1 }]]
  set bbox [lindex $lines [expr { $i + 2 }]]
  if { ![regexp {^\s+srcs:} $srcs] || ![regexp {bbox = .* on Layer (\S+)} $bbox -> layer] } {
    utl::error FLW 822 "Unread marker in $report after line [expr { $i + 1 }]: $line"
  }
  set on_trunks {}
  set others 0
  foreach {- name} [regexp -all -inline {net:(\S+)} $srcs] {
    if { [dict exists $is_trunk $name] } {
      lappend on_trunks $name
    } else {
      incr others
    }
  }
  set on_trunks [lsort -unique $on_trunks]
  if { [llength $on_trunks] < 2 || $others > 0 } {
    continue
  }
  incr pairs
  set pins {}
  foreach name $on_trunks {
    lappend pins [list [llength [[$block findNet $name] getITerms]] $name]
  }
  set name [lindex [lsort -index 0 -integer [lsort -index 1 $pins]] 0 1]
  utl::info FLW 823 "$type on $layer between [join $on_trunks { and }]: $name routed again."
  dict set marked $name 1
}
foreach name [dict keys $marked] {
  set net [$block findNet $name]
  set property [odb::dbIntProperty_find $net trunk_violation]
  if { $property == "NULL" } {
    odb::dbIntProperty_create $net trunk_violation 1
  } else {
    $property setValue 1
  }
}
utl::info FLW 824 "$markers markers, $pairs between two trunks alone; [dict size $marked] trunks marked for another pass."
set file [open $::env(TRUNK_CHECK_FOUND) w]
puts $file [dict size $marked]
close $file
orfs_write_db $::env(TRUNK_CHECK_OUT)
