# CLOCK TRUNKS ROUTED FIRST
# The global router gives the trunks M6 and M7, but the detailed router weighs
# guides only as a small cost and has no layer range for a net. On the routed
# layout of 658aad9 it left 413 trunk segments of up to 5 um on M2 to M5,
# shortcuts between neighbouring pins and jogs beside the pins. Two repairs on
# the routed database failed: routing the trunks again with M6 as the bottom
# layer left pins unreachable (DRT-0255), since the router builds no planar
# edge below that layer and a via stack needs short jogs where the track
# pitches differ, and obstructing each offending segment and routing again
# only moved the jogs (570). So the trunks are routed here, before every
# other net and alone, with M2 to M5 obstructed everywhere except within
# 0.5 um of their pins. The other nets leave their pins for this run and go
# back after it, and the obstructions go. At 0.8 um the windows of one net's
# neighbouring pins merged and let shortcuts through, and at 0.4 um the
# router kept 24 violations after 20 iterations. flow/trunk_pass.tcl then
# routes again, a few apart at a time, the trunks that still leave M6 and M7
# (through other trunks' windows, mostly), and flow/detail_route.tcl holds
# the trunks' wires and routes the rest. Writes 5_2_trunks_1.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] reserved_check.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TRUNK NETS
# A clock net that reaches no register clock pin: the nets from the ports to
# the last buffers before the flip-flops and the macros. flow/route.tcl marked
# every net of the clock networks as a clock net.
proc register_clock_pin { iterm } {
  set master [[$iterm getInst] getMaster]
  set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
  return [expr { $lib_pin != "" && [get_property $lib_pin is_register_clock] }]
}

set trunks [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [register_clock_pin $iterm] } {
      set leaf 1
      break
    }
  }
  if { !$leaf } {
    dict set trunks $net 1
  }
}

# OTHER NETS OFF THEIR PINS
# A port cannot be left without a net, so it waits on a net of its own.
set detached {}
set holders {}
foreach net [$block getNets] {
  if { [dict exists $trunks $net] || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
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

# OBSTRUCTIONS OUTSIDE THE TRUNK PINS
# Each routing layer from M2 to M5 is covered band by band in y: a window is
# open in every band that it spans, and each band is covered outside the x
# ranges of its open windows.
set reach [expr { round(0.5 * $dbu) }]
set die [$block getDieArea]
set windows {}
dict for {net -} $trunks {
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend windows [list [expr { max([$box xMin] - $reach, [$die xMin]) }] [expr { max([$box yMin] - $reach, [$die yMin]) }] \
      [expr { min([$box xMax] + $reach, [$die xMax]) }] [expr { min([$box yMax] + $reach, [$die yMax]) }]]
  }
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
utl::info FLW 760 "[dict size $trunks] clock trunk nets, [llength $detached] other pins detached, [llength $windows] pin windows, [llength $obstructions] obstructions on M2 to M5."

# TRUNK ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_trunks_drc.rpt -droute_end_iter 30 -verbose 1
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
if { $violations > 0 } {
  utl::warn FLW 761 "$violations routing violations after the trunk run, left to the main routing."
}
utl::info FLW 762 "Trunks routed, other pins back on their nets."
orfs_write_db $::env(RESULTS_DIR)/5_2_trunks_1.odb
