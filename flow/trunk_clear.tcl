# CLOCK TRUNK CLEARANCE
# The detailed router moves the wires of every routed signal net, the clock
# trunks too, so the routings that follow the trunk passes hold the trunks as
# special wiring (flow/trunk_hold.tcl), which the router reads as fixed
# shapes. Its rule checks then report no violation between a held trunk and
# another net: on one 20 x 30 um box of the main-routed database of dcd6fc7,
# drt::check_drc found 78 markers between a trunk and another net with the
# trunks as routed nets and none with the trunks held (held with their pins
# kept, with the signal type POWER or SIGNAL, or copied to a special net of
# their own: none either). Over the whole die the check finds 490 such
# markers there (end-of-line keep-out, end-of-line spacing, corner spacing
# and spacing, on M2 and M4 to M6) where the router reported none. The
# routing after the repair, with the trunks free, repaired them on 23fdd47
# and 5bbd1b2, but moved trunks off M6 and M7.
#
# This step clears them without moving a trunk, in rounds, each round two
# OpenROAD sessions (the router keeps the design that it read first in a
# session, so a check and a routing need sessions of their own):
#
# - check (CLEAR_MODE=check): drt::check_drc over the whole die with the
#   trunks as routed nets. Every marker between a trunk and another net
#   adds its box, grown by CLEAR_GROW um, to the keep-out list CLEAR_BOXES,
#   which grows from round to round, so that a wire once moved does not
#   come back. A marker between two trunks and no other net adds both
#   trunks to the list CLEAR_FREE, since with one of the two held such a
#   marker can stay (on da77333, a Corner Spacing on M6 between two
#   trunks' via landings stayed through the trunk passes, and through two
#   rounds here with the trunk of fewer pins free). A marker that names
#   one trunk alone is listed and left: no
#   other net can move for it, and sign-off's routing check on routed 10
#   (dcd6fc7) listed none of the 34 that this check finds on its
#   main-routed database (its report names two nets for each of its 488
#   violations).
# - route (CLEAR_MODE=route): every box of the list becomes a routing
#   obstruction on its layer, except the boxes at a free trunk, every trunk
#   except those of CLEAR_FREE is held, and detailed_route repairs the wires
#   that now cross an obstruction and the violations at the free trunks;
#   then the obstructions go and the trunks are released. A free trunk may
#   leave M6 and M7 here, which the rule report counts.
#
# The make rule runs rounds until a check finds no marker between a trunk
# and another net and none between two trunks, and fails after
# CLEAR_ROUNDS rounds.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLEAR_IN) 5_1_grt.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] reserved_check.tcl]
source [file join [file dirname [info script]] trunk_hold.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set round $::env(CLEAR_ROUND)
set trunks [trunk_nets $block]
set is_trunk [dict create]
foreach net $trunks {
  dict set is_trunk [$net getName] 1
}

if { $::env(CLEAR_MODE) == "check" } {
  set report $::env(REPORTS_DIR)/[file rootname [file tail $::env(CLEAR_IN)]]_clear.rpt
  drt::check_drc -output_file $report -marker_name trunk_clear
  set grow [expr { round($::env(CLEAR_GROW) * [$block getDbUnitsPerMicron]) }]
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set boxes {}
  set pairs {}
  set alone {}
  set free {}
  set markers 0
  set unread 0
  for { set i 0 } { $i < [llength $lines] } { incr i } {
    set line [lindex $lines $i]
    if { ![regexp {^violation type: (.*)$} $line -> type] } {
      if { [string trim $line] != "" && ![regexp {^\s+(srcs:|bbox =)} $line] } {
        incr unread
      }
      continue
    }
    incr markers
    set srcs [lindex $lines [expr { $i + 1 }]]
    set bbox [lindex $lines [expr { $i + 2 }]]
    if { ![regexp {^\s+srcs:} $srcs]
         || ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $bbox -> x0 y0 x1 y1 layer] } {
      utl::error FLW 810 "Unread marker in $report after line [expr { $i + 1 }]: $line"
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
    if { [llength $on_trunks] == 0 } {
      continue
    }
    set box [list $layer [expr { [ord::microns_to_dbu $x0] - $grow }] [expr { [ord::microns_to_dbu $y0] - $grow }] \
      [expr { [ord::microns_to_dbu $x1] + $grow }] [expr { [ord::microns_to_dbu $y1] + $grow }]]
    set where "$type [string trim $srcs] $layer ($x0, $y0) - ($x1, $y1)"
    if { $others > 0 } {
      lappend boxes [concat $box $on_trunks]
    } elseif { [llength $on_trunks] > 1 } {
      lappend pairs $where
      lappend free {*}$on_trunks
    } else {
      lappend alone $where
    }
  }
  if { $unread > 0 } {
    utl::error FLW 811 "$unread lines of $report are neither a marker's type, sources nor box."
  }
  set file [open $::env(CLEAR_BOXES) a]
  foreach box $boxes {
    puts $file $box
  }
  close $file
  set file [open $::env(CLEAR_FREE) a]
  foreach name [lsort -unique $free] {
    puts $file $name
  }
  close $file
  foreach pair $pairs {
    utl::info FLW 812 "Round $round: marker between two trunks: $pair"
  }
  foreach name [lsort -unique $free] {
    utl::info FLW 809 "Round $round: $name routed freely from the next routing on."
  }
  foreach marker $alone {
    utl::warn FLW 819 "Round $round: marker on one trunk alone, left: $marker"
  }
  utl::info FLW 813 "Round $round: $markers markers in all, [llength $boxes] between a clock trunk and another net, [llength $pairs] between two trunks, [llength $alone] on one trunk alone."
  set file [open $::env(CLEAR_FOUND) w]
  puts $file "[expr { [llength $boxes] + [llength $pairs] }] [llength $alone]"
  close $file
  exit
}

# ROUTE: keep-out obstructions, trunks held
set free [dict create]
set file [open $::env(CLEAR_FREE)]
foreach name [split [string trim [read $file]] "\n"] {
  if { $name != "" } {
    dict set free $name 1
  }
}
close $file
# A box at a free trunk is left out: an obstruction over a trunk that the
# router may move drives that trunk away from it, and the router sees the
# free trunk's violations itself.
set file [open $::env(CLEAR_BOXES)]
set obstructions {}
set skipped 0
foreach line [split [string trim [read $file]] "\n"] {
  if { $line == "" } {
    continue
  }
  set at_free 0
  foreach name [lrange $line 5 end] {
    if { [dict exists $free $name] } {
      set at_free 1
    }
  }
  if { $at_free } {
    incr skipped
    continue
  }
  lassign $line name x0 y0 x1 y1
  set layer [$tech findLayer $name]
  if { $layer == "NULL" } {
    utl::error FLW 814 "Unknown layer $name in $::env(CLEAR_BOXES)."
  }
  lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
}
close $file

# A pin that the router finds without an access point (DRT-1231) is listed by
# the make rule, and the step runs again with that pin's net rerouted whole,
# as in flow/eco_route.tcl.
set retry_pins $::env(OBJECTS_DIR)/[file rootname [file tail $::env(CLEAR_OUT)]]_reroute.txt
if { [file exists $retry_pins] } {
  set file [open $retry_pins]
  foreach pin [split [string trim [read $file]] "\n"] {
    set iterm [$block findITerm $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      utl::error FLW 815 "No net on pin $pin."
    }
    set net [$iterm getNet]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 816 "[$net getName] on $pin rerouted whole."
  }
  close $file
}

set held_nets [lmap net $trunks {
  if { [$net getWire] == "NULL" || [dict exists $free [$net getName]] } continue else { set net }
}]
set held [trunk_hold $held_nets]
utl::info FLW 817 "Round $round: [llength $obstructions] keep-out obstructions ($skipped at free trunks left out), $held of [llength $trunks] clock trunk nets held, [dict size $free] routed freely."
detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname [file tail $::env(CLEAR_OUT)]]_drc.rpt \
  -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
trunk_release $held_nets
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
if { $violations > 0 } {
  utl::error FLW 818 "Round $round: $violations routing violations after the clearance routing."
}
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
orfs_write_db $::env(CLEAR_OUT)
