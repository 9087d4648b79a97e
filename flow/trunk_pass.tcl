# CLOCK TRUNKS: LATER PASSES FOR THE OFFENDERS
# flow/trunk_route.tcl routes every trunk at once, with M2 to M5 open only in
# windows of 0.5 um around the trunk pins. A trunk can still leave M6 and M7
# inside another trunk's window, which is open to every net of that run, and
# that is where most of its offending segments lie. Each later pass takes the
# trunks that still have a segment off M6 and M7 beyond 1 um of their own
# pins (the rule report's measure, procedure trunk_offending_segments), or
# that a pass left with a routing violation, and routes them again, a few at
# a time:
#
# - The nets of one pass lie apart: a net is taken only if its global
#   routing guides, grown by TRUNK_ZONE um, meet no window of a net already
#   taken, and the other way round. The rest wait for the next pass.
# - Every other trunk is held (flow/trunk_hold.tcl): its wires stay as fixed
#   shapes, so the obstructions may cover them and nobody moves them.
# - Every other net leaves its pins, as in the first run.
# - M2 to M5 are obstructed everywhere except windows at the pins of the
#   nets taken. A window reaches TRUNK_REACH um, inside the rule's 1 um, or
#   less where two pins of the net lie close, so that no window joins two
#   pins of one net: half the gap less 0.05 um, and not under a floor. A net
#   is thus routed on M6 and M7 apart from its own pins' windows, or not at
#   all.
# - A net that ends a pass with a routing violation keeps that routing and
#   the property trunk_violation; the next pass takes it again with the floor
#   raised by 0.15 um a try from 0.2 um (trunk_tries), since a window too
#   small to step past a supply strap leaves no legal stack. After three
#   tries the floor lifts and the window may join its pins.
#
# flow/detail_route.tcl holds every trunk except those with trunk_violation,
# which it routes with the rest. Reads TRUNK_PASS_IN, writes TRUNK_PASS_OUT.
# A pass with nothing to route writes its input unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRUNK_PASS_IN) 5_1_grt.sdc
source [file join [file dirname [info script]] reserved_check.tcl]
source [file join [file dirname [info script]] trunk_hold.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pass $::env(TRUNK_PASS)

# OFFENDERS
set trunks [trunk_nets $block]
proc net_int { net name } {
  set property [odb::dbIntProperty_find $net $name]
  return [expr { $property == "NULL" ? 0 : [$property getValue] }]
}
proc set_net_int { net name value } {
  set property [odb::dbIntProperty_find $net $name]
  if { $property == "NULL" } {
    odb::dbIntProperty_create $net $name $value
  } else {
    $property setValue $value
  }
}

set offenders {}
set segments 0
set violating 0
foreach net $trunks {
  if { [$net getWire] == "NULL" } {
    lappend offenders $net
    continue
  }
  if { [net_int $net trunk_violation] } {
    incr violating
    lappend offenders $net
    continue
  }
  set count [trunk_offending_segments $net]
  if { $count > 0 } {
    incr segments $count
    lappend offenders $net
  }
}
utl::info FLW 800 "Pass $pass: [llength $trunks] clock trunk nets, [llength $offenders] to route: $violating with a routing violation, the rest with $segments segments off M6 and M7 or unrouted."
if { [llength $offenders] == 0 } {
  orfs_write_db $::env(TRUNK_PASS_OUT)
  exit
}

# WINDOWS AND ZONES
proc rect_gap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr { max(0, max($bx0 - $ax1, $ax0 - $bx1)) }]
  set dy [expr { max(0, max($by0 - $ay1, $ay0 - $by1)) }]
  return [expr { max($dx, $dy) }]
}
proc rects_meet { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

set reach [expr { round($::env(TRUNK_REACH) * $dbu) }]
set least [expr { round(0.2 * $dbu) }]
set spare [expr { round(0.05 * $dbu) }]
set zone_reach [expr { round($::env(TRUNK_ZONE) * $dbu) }]
foreach net $offenders {
  set tries [net_int $net trunk_tries]
  set floor [expr { $tries >= 3 ? $reach : $least + $tries * round(0.15 * $dbu) }]
  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set windows {}
  foreach box $boxes {
    set own $reach
    foreach other $boxes {
      if { $other ne $box } {
        set gap [rect_gap $box $other]
        if { $gap < 2 * $reach } {
          set own [expr { min($own, max($floor, $gap / 2 - $spare)) }]
        }
      }
    }
    lassign $box bx0 by0 bx1 by1
    lappend windows [list [expr { max($bx0 - $own, [$die xMin]) }] [expr { max($by0 - $own, [$die yMin]) }] \
      [expr { min($bx1 + $own, [$die xMax]) }] [expr { min($by1 + $own, [$die yMax]) }]]
  }
  set net_windows($net) $windows
  set zone {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend zone [list [expr { [$box xMin] - $zone_reach }] [expr { [$box yMin] - $zone_reach }] \
      [expr { [$box xMax] + $zone_reach }] [expr { [$box yMax] + $zone_reach }]]
  }
  set net_zone($net) [lsort -unique $zone]
}
proc zone_meets { zone windows } {
  foreach box $zone {
    foreach window $windows {
      if { [rects_meet $box $window] } {
        return 1
      }
    }
  }
  return 0
}

# NETS OF THIS PASS
set taken {}
set order [lsort -integer -index 0 [lsort -index 1 [lmap net $offenders { list [llength $net_zone($net)] [$net getName] $net }]]]
foreach item $order {
  set net [lindex $item 2]
  set apart 1
  foreach other $taken {
    if { [zone_meets $net_zone($net) $net_windows($other)] || [zone_meets $net_zone($other) $net_windows($net)] } {
      set apart 0
      break
    }
  }
  if { $apart } {
    lappend taken $net
  }
}
set is_taken [dict create]
foreach net $taken {
  dict set is_taken $net 1
  set_net_int $net trunk_tries [expr { [net_int $net trunk_tries] + 1 }]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# OTHER NETS OFF THEIR PINS
# A port cannot be left without a net, so it waits on a net of its own.
set is_trunk [dict create]
foreach net $trunks {
  dict set is_trunk $net 1
}
set detached {}
set holders {}
foreach net [$block getNets] {
  if { [dict exists $is_trunk $net] || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach iterm [$net getITerms] {
    lappend detached [list $iterm $net]
    $iterm disconnect
  }
  foreach bterm [$net getBTerms] {
    lappend detached [list $bterm $net]
    set holder [odb::dbNet_create $block "trunk_run_[$bterm getId]"]
    $bterm connect $holder
    lappend holders $holder
  }
}

# OTHER TRUNKS HELD
set held_nets [lmap net $trunks { if { [dict exists $is_taken $net] } continue else { set net } }]
set held [trunk_hold $held_nets]

# OBSTRUCTIONS OUTSIDE THE WINDOWS
# Each routing layer from M2 to M5 is covered band by band in y: a window is
# open in every band that it spans, and each band is covered outside the x
# ranges of its open windows.
set windows {}
foreach net $taken {
  lappend windows {*}$net_windows($net)
}
set edges [list [$die yMin] [$die yMax]]
foreach window $windows {
  lappend edges [lindex $window 1] [lindex $window 3]
}
set edges [lsort -integer -unique $edges]
set pending [lsort -integer -index 1 $windows]
set next 0
set active {}
set covers {}
for { set index 1 } { $index < [llength $edges] } { incr index } {
  set y0 [lindex $edges [expr { $index - 1 }]]
  set y1 [lindex $edges $index]
  while { $next < [llength $pending] && [lindex $pending $next 1] <= $y0 } {
    lappend active [lindex $pending $next]
    incr next
  }
  set active [lmap window $active { if { [lindex $window 3] > $y0 } { set window } else continue }]
  set x [$die xMin]
  foreach window [lsort -integer -index 0 $active] {
    lassign $window wx0 - wx1
    if { $wx0 > $x } {
      lappend covers [list $x $y0 $wx0 $y1]
    }
    set x [expr { max($x, $wx1) }]
  }
  if { $x < [$die xMax] } {
    lappend covers [list $x $y0 [$die xMax] $y1]
  }
}
set obstructions {}
foreach layer_name {M2 M3 M4 M5} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach cover $covers {
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$cover]
  }
}
utl::info FLW 801 "Pass $pass: [llength $taken] nets routed, [llength $offenders] - [llength $taken] wait; $held trunks held, [llength $detached] other pins detached, [llength $windows] pin windows, [llength $obstructions] obstructions on M2 to M5."

# ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_trunks_pass${pass}_drc.rpt -droute_end_iter 30 -verbose 1
set violations [detailed_route_num_drvs]

# EVERYTHING BACK
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach pin $detached {
  lassign $pin term net
  $term connect $net
}
foreach holder $holders {
  odb::dbNet_destroy $holder
}
trunk_release $held_nets

# Nets named in the violation report keep the property trunk_violation.
set named [dict create]
set report [open $::env(REPORTS_DIR)/5_2_trunks_pass${pass}_drc.rpt]
foreach line [split [read $report] "\n"] {
  if { [regexp {^\s*srcs:(.*)$} $line - sources] } {
    foreach source [split [string trim $sources]] {
      if { [string match net:* $source] } {
        dict set named [string range $source 4 end] 1
      }
    }
  }
}
close $report
set still 0
foreach net $taken {
  if { [dict exists $named [$net getName]] } {
    set_net_int $net trunk_violation 1
    incr still
  } else {
    set_net_int $net trunk_violation 0
  }
}
if { $violations > 0 && $still == 0 } {
  utl::error FLW 803 "Pass $pass: $violations routing violations, none of them on a net of the pass."
}

set left 0
set unrouted 0
foreach net $taken {
  if { [$net getWire] == "NULL" } {
    incr unrouted
  } else {
    incr left [trunk_offending_segments $net]
  }
}
utl::info FLW 802 "Pass $pass: $violations routing violations on $still nets; of the [llength $taken] nets routed, $unrouted unrouted and $left segments off M6 and M7."
if { $unrouted > 0 } {
  utl::error FLW 805 "Pass $pass left $unrouted trunks unrouted."
}
orfs_write_db $::env(TRUNK_PASS_OUT)
