# PLACED DATABASE
set placed_db [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb" }]
read_db $placed_db
set block [ord::get_db_block]
set failures {}

proc fail { message } {
  global failures
  lappend failures $message
}

proc microns { value } {
  ord::dbu_to_microns $value
}

# A wire centred at x um sits on or beside a reserved M7 track.
proc reserved_track { x } {
  set track [expr { ($x - 0.016) / 0.256 }]
  expr { abs($track - round($track)) * 0.256 < 0.064 }
}

# OUTLINE
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
lassign $::env(NOTCH_AREA) notch_x notch_y
if { abs($width / $height - 1.6) > 0.005 } {
  fail "aspect ratio [format %.3f [expr { $width / $height }]], target 1.6"
}
if { abs(($width - $notch_x) / $width - 0.40) > 0.005 || abs(($height - $notch_y) / $height - 0.45) > 0.005 } {
  fail "notch [expr { $width - $notch_x }] x [expr { $height - $notch_y }] um, target 0.4 W by 0.45 H"
}
set notch [odb::Rect]
$notch init [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] [$die xMax] [$die yMax]

# UTILIZATION OVER THE L
set core [$block getCoreArea]
set margin [microns [$core xMin]]
set core_area [expr { [microns [$core dx]] * [microns [$core dy]]
  - ([microns [$core xMax]] - $notch_x + $margin) * ([microns [$core yMax]] - $notch_y + $margin) }]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isEndCap] && [$master getType] != "CORE_WELLTAP" } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization [expr { ($cell_area + $macro_area) / $core_area }]
puts [format "utilization over the L %.1f%% (cells %.0f um2, macros %.0f um2, L %.0f um2)" \
  [expr { 100 * $utilization }] $cell_area $macro_area $core_area]
if { $utilization < 0.50 || $utilization > 0.62 } {
  fail [format "utilization %.1f%% outside 50 to 62%%" [expr { 100 * $utilization }]]
}

# EMPTY NOTCH
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] > [$notch xMin] && [$box yMax] > [$notch yMin] } {
    fail "row [$row getName] in the notch"
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$inst isPlaced] && [$box xMax] > [$notch xMin] && [$box yMax] > [$notch yMin] } {
    fail "instance [$inst getName] in the notch"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire xMax] > [$notch xMin] && [$wire yMax] > [$notch yMin] } {
        fail "[$net getName] shape in the notch"
        break
      }
    }
  }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box xMin] <= [$notch xMin] && [$box yMin] <= [$notch yMin]
       && [$box xMax] >= [$notch xMax] && [$box yMax] >= [$notch yMax] } {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if { [lsearch $obstructed $layer] < 0 } {
    fail "no $layer obstruction over the notch"
  }
}
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] && [$box xMin] <= [$notch xMin] && [$box yMin] <= [$notch yMin] } {
    set blocked 1
  }
}
if { !$blocked } {
  fail "no placement blockage over the notch"
}

# MACROS AND KEEP-OUTS
# Each pair faces its channel. Level 3, the upper row, reads out at the
# bottom of its row and level 4 at the top of its row, so both meet
# mid-channel. The level 5 pairs in the leg read out at the south end.
set orientation_of {
  level3 {MY R0} level4 {R180 MX} level5 {MY R0 MY R0}
}
foreach { level expected } $orientation_of {
  set level_macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match *$level* [$inst getName]] } {
      lappend level_macros $inst
    }
  }
  set level_macros [lsort -command { apply { { a b } {
    expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } $level_macros]
  if { [llength $level_macros] != [llength $expected] } {
    fail "$level has [llength $level_macros] macros, expected [llength $expected]"
    continue
  }
  foreach inst $level_macros orientation $expected {
    if { [$inst getOrient] != $orientation } {
      fail "[$inst getName] is [$inst getOrient], expected $orientation"
    }
    set box [$inst getBBox]
    set in_leg [expr { [microns [$box xMin]] >= $notch_x }]
    if { ($level == "level5") != $in_leg } {
      fail "[$inst getName] in the wrong part of the L"
    }
  }
}
set halo [ord::microns_to_dbu 1.0]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo
         && [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo } {
      fail "row [$row getName] inside the keep-out of [$inst getName]"
      break
    }
  }
}

# PINS
set west_rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  if { [string match rows_* $name] } {
    if { [$box xMin] != 0 } {
      fail "$name is not on the west edge"
    }
    if { [regexp {^rows_tdata\[(\d+)\]$} $name -> bit] } {
      lappend west_rows [list [expr { $bit / 128 }] [$box yMin]]
    }
  } elseif { [$box yMin] != 0 } {
    fail "$name is not on the south edge"
  }
  if { $name in {core_clk cfg_clk} } {
    set x [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    if { $layer != "M7" || [reserved_track $x] || abs($x / $width - 0.55) > 0.02 } {
      fail "$name on $layer at x = $x um, expected M7 off the reserved tracks near 0.55 W"
    }
  } elseif { $layer ni {M4 M5} } {
    fail "$name on $layer"
  }
}
set tuple 0
foreach pin [lsort -integer -index 1 $west_rows] {
  if { [lindex $pin 0] < $tuple } {
    fail "row tuples not in order on the west edge"
    break
  }
  set tuple [lindex $pin 0]
}

# SCAN CHAINS
# Follow each chain from scan_in[i] through SI and QN to scan_out[i].
# The pins named pin on a net, seen through any buffers that repair added.
proc loads_of { net pin } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] == $pin } {
      lappend found $inst
    } elseif { [string match BUF* [[$inst getMaster] getName]] } {
      lappend found {*}[loads_of [[$inst findITerm Y] getNet] $pin]
    }
  }
  return $found
}

# The port on a net, seen through buffers.
proc ports_of { net } {
  set found [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      lappend found {*}[ports_of [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set chained 0
set lengths {}
for { set chain 0 } { $chain < 16 } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last NULL
  while { [llength [set next [loads_of $net SI]]] == 1 } {
    set last [lindex $next 0]
    set net [[$last findITerm QN] getNet]
    incr length
    if { $length > $scan_flops } {
      break
    }
  }
  lappend lengths $length
  incr chained $length
  if { "scan_out\[$chain\]" ni [ports_of $net] } {
    fail "chain $chain does not end at scan_out\[$chain\]"
  }
  if { $last != "NULL" } {
    set source [[$last findITerm D] getNet]
    foreach iterm [$source getITerms] {
      if { [$iterm isOutputSignal] && [string match DFFASR* [[[$iterm getInst] getMaster] getName]] } {
        fail "chain $chain ends on a reset synchronizer stage"
      }
    }
  }
}
puts "scan chains: $lengths ($chained of $scan_flops scan flops)"
if { $chained != $scan_flops } {
  fail "$chained of $scan_flops scan flops are on a chain"
}
set mean [expr { $chained / 16.0 }]
foreach length $lengths {
  if { abs($length - $mean) > 0.2 * $mean } {
    fail "chain lengths $lengths differ by more than 20% from the mean"
    break
  }
}
foreach inst [$block getInsts] {
  if { [string match DFFHQN* [[$inst getMaster] getName]] } {
    fail "flop [$inst getName] is not a scan flop"
  }
}

# ROUTING LAYERS
if { $::env(MIN_ROUTING_LAYER) != "M2" || $::env(MAX_ROUTING_LAYER) != "M7" } {
  fail "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), expected M2 to M7"
}
set reserved_obstructions 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] == "M7" && [$box getDX] == 32 } {
    incr reserved_obstructions
  }
}
set reserved_tracks [expr { int(($width - 0.016) / 0.256) + 1 }]
if { $reserved_obstructions != $reserved_tracks } {
  fail "$reserved_obstructions of $reserved_tracks reserved M7 tracks are obstructed"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [[$wire getTechLayer] getName] == "M7" } {
        if { [reserved_track [microns [expr { ([$wire xMin] + [$wire xMax]) / 2 }]]] || [$wire getDX] > 32 } {
          fail "[$net getName] M7 shape at x = [microns [$wire xMin]] um touches a reserved track"
          break
        }
      }
    }
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  utl::error FLW 970 "[llength $failures] floorplan checks failed."
}
utl::info FLW 971 "Floorplan checks passed."
