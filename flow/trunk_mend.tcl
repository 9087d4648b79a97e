# CLOCK TRUNK MEND
# A trunk that the clearance routes freely (flow/trunk_clear.tcl, a marker
# between two trunks) may leave M6 and M7 there. On routed 13 (da77333) the
# clearance parted clknet_0_heap/level2_node[4] and [15] by taking [15] from
# its M6 track down to M4 and M5 for 1.8 um and back up to the same track:
# five segments that the rule report counts. A routing session with the
# segments obstructed on M2 to M5 did not converge there (328 violations
# after four iterations, the obstructions lying over supply rails, other
# trunks' pin stacks and cell pins), so this step edits the wire instead.
#
# It is a metal ECO on the routed database, one OpenROAD session. It finds
# every trunk segment off M6 and M7 beyond 1 um of its net's pins (the rule
# report's measure, as trunk_offending_segments in flow/trunk_hold.tcl). The
# segments of one net that share end points form a detour. A detour is
# straightened when it leaves M6 by a VIA56 at two points of one M6 track
# (equal y, M6 running horizontally) and holds no via below M4, so that no
# pin hangs on it: its segments, its vias and the patches at its points are
# removed and one M6 segment joins the two points, on the track that the
# trunk runs on at both ends. Any other detour is listed and left, and the
# rule report counts it.
#
# The wire is read from a DEF of the database written in the session (the
# router's patches, RECT in DEF, cannot be read through the Tcl wire
# decoder) and written again with the wire encoder, segment by segment, as
# the router writes it. The clearance check runs on the result (the make
# rule), since the new segment is checked by nobody here. Writes the count
# of segments before and after to MEND_FOUND.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MEND_IN) 5_1_grt.sdc
source [file join [file dirname [info script]] trunk_hold.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set trunks [trunk_nets $block]

# Pin windows of a net, each pin grown by 1 um: the rule report's measure.
proc mend_windows { net } {
  set reach [ord::microns_to_dbu 1.0]
  set windows {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend windows [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
      [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
  }
  return $windows
}

proc mend_inside { rect windows } {
  lassign $rect x0 y0 x1 y1
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    if { $x0 >= $wx0 && $y0 >= $wy0 && $x1 <= $wx1 && $y1 <= $wy1 } {
      return 1
    }
  }
  return 0
}

set before 0
set offenders {}
foreach net $trunks {
  if { [$net getWire] == "NULL" } {
    utl::error FLW 830 "Clock trunk [$net getName] has no wire."
  }
  set count [trunk_offending_segments $net]
  if { $count > 0 } {
    incr before $count
    lappend offenders $net
  }
}
utl::info FLW 832 "$before clock trunk segments off M6 and M7 beyond 1 um of their pins, on [llength $offenders] nets."
if { $before == 0 } {
  set file [open $::env(MEND_FOUND) w]
  puts $file "0 0"
  close $file
  orfs_write_db $::env(MEND_OUT)
  exit
}

# THE NETS' ROUTING, FROM DEF
# Each routing statement becomes {layer x y kind args}: kind "seg" with the
# far point, "via" with the via's name, "rect" with the four offsets.
set def $::env(OBJECTS_DIR)/[file rootname [file tail $::env(MEND_OUT)]].def
write_def $def
set wanted [dict create]
foreach net $offenders {
  dict set wanted [$net getName] $net
}
set statements [dict create]
set file [open $def]
set in_nets 0
set current ""
while { [gets $file line] >= 0 } {
  if { !$in_nets } {
    if { [regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units] && $units != [$block getDbUnitsPerMicron] } {
      utl::error FLW 845 "$def has $units units a micron, the database [$block getDbUnitsPerMicron]."
    }
    if { [regexp {^NETS } $line] } {
      set in_nets 1
    }
    continue
  }
  if { [regexp {^END NETS} $line] } {
    break
  }
  if { [regexp {^\s*- (\S+)} $line -> name] } {
    set current [expr { [dict exists $wanted $name] ? $name : "" }]
    if { $current != "" } {
      dict set statements $current {}
    }
  }
  if { $current == "" } {
    continue
  }
  set text [string trim [string trimright [string trim $line] ";"]]
  if { [regexp {^(?:\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) (.*)$} $text -> layer x y rest] } {
    set rest [string trim $rest]
    if { [regexp {^\( (\*|-?\d+) (\*|-?\d+) \)$} $rest -> x2 y2] } {
      set x2 [expr { $x2 == "*" ? $x : $x2 }]
      set y2 [expr { $y2 == "*" ? $y : $y2 }]
      dict lappend statements $current [list $layer $x $y seg $x2 $y2]
    } elseif { [regexp {^RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$} $rest -> a b c d] } {
      dict lappend statements $current [list $layer $x $y rect $a $b $c $d]
    } elseif { [regexp {^(\S+)$} $rest -> via] } {
      dict lappend statements $current [list $layer $x $y via $via]
    } else {
      utl::error FLW 840 "Unread routing statement of $current in $def: $text"
    }
  } elseif { [regexp {^(\+ ROUTED|NEW)} $text] } {
    utl::error FLW 840 "Unread routing statement of $current in $def: $text"
  }
}
close $file

# DETOURS
proc seg_rect { statement } {
  lassign $statement layer x y - x2 y2
  set half [expr { [[[ord::get_db_tech] findLayer $layer] getWidth] / 2 }]
  return [list [expr { min($x, $x2) - $half }] [expr { min($y, $y2) - $half }] \
    [expr { max($x, $x2) + $half }] [expr { max($y, $y2) + $half }]]
}

set mended 0
foreach net $offenders {
  set name [$net getName]
  if { ![dict exists $statements $name] } {
    utl::error FLW 841 "No routing of $name in $def."
  }
  set items [dict get $statements $name]
  set windows [mend_windows $net]
  # offending segments, as trunk_offending_segments counts them
  set off {}
  set index 0
  foreach item $items {
    if { [lindex $item 3] == "seg" && [lindex $item 0] ni {M6 M7}
         && ![mend_inside [seg_rect $item] $windows] } {
      lappend off $index
    }
    incr index
  }
  # detours: offending segments joined by shared end points
  set groups {}
  foreach i $off {
    lassign [lindex $items $i] - x y - x2 y2
    set points [list "$x $y" "$x2 $y2"]
    set joined [list $i]
    set rest {}
    foreach group $groups {
      lassign $group members group_points
      set meets 0
      foreach point $points {
        if { $point in $group_points } {
          set meets 1
        }
      }
      if { $meets } {
        lappend joined {*}$members
        lappend points {*}$group_points
      } else {
        lappend rest $group
      }
    }
    set groups [concat $rest [list [list $joined [lsort -unique $points]]]]
  }
  foreach group $groups {
    lassign $group members points
    set ends {}
    set drop $members
    set low 0
    set index 0
    foreach item $items {
      lassign $item layer x y kind
      if { "$x $y" in $points } {
        if { $kind == "via" } {
          set via [lindex $item 4]
          if { $via == "VIA56" && $layer == "M5" } {
            lappend ends [list $x $y]
            lappend drop $index
          } elseif { $via == "VIA45" && $layer == "M4" } {
            lappend drop $index
          } else {
            set low 1
          }
        } elseif { $kind == "rect" && $layer in {M4 M5} } {
          lappend drop $index
        }
      }
      incr index
    }
    set where "[llength $members] segments at ([join [lindex $points 0] {, }])"
    if { $low || [llength $ends] != 2 || [lindex $ends 0 1] != [lindex $ends 1 1] } {
      utl::warn FLW 842 "$name: detour of $where not straightened: it does not leave M6 by VIA56 at two points of one M6 track, or it holds a via below M4."
      continue
    }
    lassign [lsort -integer -index 0 $ends] a b
    set kept {}
    set index 0
    foreach item $items {
      if { $index ni $drop } {
        lappend kept $item
      }
      incr index
    }
    lappend kept [list M6 [lindex $a 0] [lindex $a 1] seg [lindex $b 0] [lindex $b 1]]
    set items $kept
    incr mended
    utl::info FLW 843 "$name: detour of $where straightened by M6 from ([join $a {, }]) to ([join $b {, }]), [llength $drop] statements removed."
  }
  dict set statements $name $items
}

# THE WIRES AGAIN
foreach net $offenders {
  set name [$net getName]
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach item [dict get $statements $name] {
    lassign $item layer_name x y kind
    set layer [$tech findLayer $layer_name]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    switch $kind {
      seg {
        $encoder addPoint [lindex $item 4] [lindex $item 5]
      }
      via {
        set via [$tech findVia [lindex $item 4]]
        if { $via != "NULL" } {
          $encoder addTechVia $via
        } else {
          set via [$block findVia [lindex $item 4]]
          if { $via == "NULL" } {
            utl::error FLW 844 "Unknown via [lindex $item 4] on $name."
          }
          $encoder addVia $via
        }
      }
      rect {
        $encoder addRect {*}[lrange $item 4 7]
      }
    }
  }
  $encoder end
}

set after 0
foreach net $trunks {
  incr after [trunk_offending_segments $net]
}
utl::info FLW 839 "$mended detours straightened; clock trunk segments off M6 and M7: $before before, $after after."
set file [open $::env(MEND_FOUND) w]
puts $file "$before $after"
close $file
orfs_write_db $::env(MEND_OUT)
