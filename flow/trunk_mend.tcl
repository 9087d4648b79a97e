# CLOCK TRUNK MEND
# A trunk that the clearance routes freely (flow/trunk_clear.tcl, a marker
# between two trunks) may leave M6 and M7 there: on routed 13 (da77333) the
# clearance parted clknet_0_heap/level2_node[4] and [15], which ran on
# neighbouring M6 tracks between the via landings of [4], by taking [15] down
# to M4 and M5 for 2.7 um, five segments that the rule report counts.
#
# This step is an ECO on the routed database, in rounds, one OpenROAD session
# a round (MEND_ROUND). It finds every trunk segment off M6 and M7 beyond 1 um
# of its net's pins (the rule report's measure, as trunk_offending_segments
# in flow/trunk_hold.tcl, here with the boxes kept). With none, it writes
# "0" to MEND_FOUND and stops. Otherwise:
#
# - Each such segment, grown by MEND_GROW um, is added to the list
#   MEND_BOXES with its net's name; the list grows from round to round, so
#   that a trunk once moved off a place does not come back.
# - Every box of the list becomes a routing obstruction on M2, M3, M4 and
#   M5, less the windows of its own net's pins (each pin grown by
#   MEND_PIN um), where the trunk must still climb from its pin to M6.
#   The trunk's wire inside the obstruction then violates it, so the router
#   rips that part up and finds another way, on M6 and M7 or round the
#   box; other nets' wires inside it move as in the clearance.
# - The trunks named in the list and every trunk with a wire within
#   MEND_NEAR um of a box are routed freely, so the router sees the
#   violations between them (a violation between a free trunk and a held one
#   is not seen, so the clearance runs again after this step); every other
#   trunk is held (flow/trunk_hold.tcl).
#
# After the routing, which must end with no violation, the step counts the
# segments off M6 and M7 again, writes "<before> <after>" to MEND_FOUND and
# the result to MEND_OUT. The make rule stops at the first round that leaves
# none, and after the last round goes on with what is left, which the rule
# report then counts.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MEND_IN) 5_1_grt.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] reserved_check.tcl]
source [file join [file dirname [info script]] trunk_hold.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set round $::env(MEND_ROUND)
set trunks [trunk_nets $block]

# Boxes of the segments of a net's wire below M6 or above M7 that lie not
# wholly within one of its pins grown by 1 um. Vias do not count.
proc mend_segments { net } {
  set reach [ord::microns_to_dbu 1.0]
  set pins {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend pins [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
      [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
  }
  set segments {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set box [odb::dbWirePathShape_shape_get $path_shape]
      if { [$box isVia] || [[$box getTechLayer] getRoutingLevel] in {6 7} } {
        continue
      }
      set inside 0
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if { [$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1 } {
          set inside 1
          break
        }
      }
      if { !$inside } {
        lappend segments [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  $paths -delete
  return $segments
}

proc mend_count { trunks } {
  set count 0
  foreach net $trunks {
    if { [$net getWire] != "NULL" } {
      incr count [llength [mend_segments $net]]
    }
  }
  return $count
}

# The parts of rectangle r outside rectangle w.
proc rect_minus { r w } {
  lassign $r x0 y0 x1 y1
  lassign $w wx0 wy0 wx1 wy1
  if { $wx0 >= $x1 || $wx1 <= $x0 || $wy0 >= $y1 || $wy1 <= $y0 } {
    return [list $r]
  }
  set parts {}
  if { $wy0 > $y0 } {
    lappend parts [list $x0 $y0 $x1 $wy0]
  }
  if { $wy1 < $y1 } {
    lappend parts [list $x0 $wy1 $x1 $y1]
  }
  set my0 [expr { max($y0, $wy0) }]
  set my1 [expr { min($y1, $wy1) }]
  if { $wx0 > $x0 } {
    lappend parts [list $x0 $my0 $wx0 $my1]
  }
  if { $wx1 < $x1 } {
    lappend parts [list $wx1 $my0 $x1 $my1]
  }
  return $parts
}

# FIND
set before 0
set new_boxes {}
set grow [ord::microns_to_dbu $::env(MEND_GROW)]
foreach net $trunks {
  if { [$net getWire] == "NULL" } {
    utl::error FLW 830 "Round $round: clock trunk [$net getName] has no wire."
  }
  foreach segment [mend_segments $net] {
    incr before
    lassign $segment layer x0 y0 x1 y1
    utl::info FLW 831 "Round $round: [$net getName] $layer ([ord::dbu_to_microns $x0], [ord::dbu_to_microns $y0]) - ([ord::dbu_to_microns $x1], [ord::dbu_to_microns $y1]) off M6 and M7."
    lappend new_boxes [list [$net getName] [expr { $x0 - $grow }] [expr { $y0 - $grow }] \
      [expr { $x1 + $grow }] [expr { $y1 + $grow }]]
  }
}
utl::info FLW 832 "Round $round: $before clock trunk segments off M6 and M7 beyond 1 um of their pins."
if { $before == 0 } {
  set file [open $::env(MEND_FOUND) w]
  puts $file 0
  close $file
  exit
}
set file [open $::env(MEND_BOXES) a]
foreach box $new_boxes {
  puts $file $box
}
close $file

# OBSTRUCTIONS
set boxes {}
set file [open $::env(MEND_BOXES)]
foreach line [split [string trim [read $file]] "\n"] {
  if { $line != "" } {
    lappend boxes $line
  }
}
close $file
set pin_reach [ord::microns_to_dbu $::env(MEND_PIN)]
set free [dict create]
set rects {}
foreach box $boxes {
  set name [lindex $box 0]
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 833 "No net $name in $::env(MEND_BOXES)."
  }
  dict set free $name 1
  set parts [list [lrange $box 1 4]]
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set pin [$term getBBox]
    set window [list [expr { [$pin xMin] - $pin_reach }] [expr { [$pin yMin] - $pin_reach }] \
      [expr { [$pin xMax] + $pin_reach }] [expr { [$pin yMax] + $pin_reach }]]
    set parts [concat {*}[lmap part $parts { rect_minus $part $window }]]
  }
  lappend rects {*}$parts
}
set obstructions {}
foreach layer_name {M2 M3 M4 M5} {
  set layer [$tech findLayer $layer_name]
  foreach rect $rects {
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$rect]
  }
}

# FREE AND HELD TRUNKS
set near [ord::microns_to_dbu $::env(MEND_NEAR)]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $trunks {
  if { [dict exists $free [$net getName]] } {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set close 0
  while { !$close && [$paths getNextPath $path] } {
    while { !$close && [$paths getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      foreach box $boxes {
        lassign $box - x0 y0 x1 y1
        if { [$shape xMin] < $x1 + $near && [$shape xMax] > $x0 - $near
             && [$shape yMin] < $y1 + $near && [$shape yMax] > $y0 - $near } {
          set close 1
          break
        }
      }
    }
  }
  $paths -delete
  if { $close } {
    dict set free [$net getName] 1
  }
}
foreach name [lsort [dict keys $free]] {
  utl::info FLW 834 "Round $round: $name routed freely."
}

# A pin that the router finds without an access point (DRT-1231) is listed by
# the make rule, and the step runs again with that pin's net rerouted whole,
# as in flow/eco_route.tcl.
set retry_pins $::env(OBJECTS_DIR)/[file rootname [file tail $::env(MEND_OUT)]]_reroute.txt
if { [file exists $retry_pins] } {
  set file [open $retry_pins]
  foreach pin [split [string trim [read $file]] "\n"] {
    set iterm [$block findITerm $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      utl::error FLW 835 "No net on pin $pin."
    }
    set net [$iterm getNet]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 836 "[$net getName] on $pin rerouted whole."
  }
  close $file
}

# ROUTING
set held_nets [lmap net $trunks {
  if { [$net getWire] == "NULL" || [dict exists $free [$net getName]] } continue else { set net }
}]
set held [trunk_hold $held_nets]
utl::info FLW 837 "Round $round: [llength $boxes] boxes, [llength $obstructions] obstructions on M2 to M5, $held of [llength $trunks] clock trunk nets held, [dict size $free] routed freely."
detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname [file tail $::env(MEND_OUT)]]_drc.rpt \
  -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
trunk_release $held_nets
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
if { $violations > 0 } {
  utl::error FLW 838 "Round $round: $violations routing violations after the mend routing."
}
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
set after [mend_count $trunks]
utl::info FLW 839 "Round $round: $before clock trunk segments off M6 and M7 before the routing, $after after."
set file [open $::env(MEND_FOUND) w]
puts $file "$before $after"
close $file
orfs_write_db $::env(MEND_OUT)
