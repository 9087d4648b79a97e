source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RULE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Liberty view of a master's pin, looked up once per master and pin.
proc lib_pin_kind { master mterm } {
  set key "[$master getName]/[$mterm getName]"
  if { ![info exists ::pin_kinds($key)] } {
    set kind other
    set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
    if { $lib_pin != "" } {
      set lib_cell [lindex [get_lib_cells */[$master getName]] 0]
      if { [get_property $lib_pin is_register_clock] } {
        set kind register_clock
      } elseif { [get_property $lib_pin is_clock] } {
        set kind gate_clock
      } elseif { [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter] } {
        set kind buffer_input
      }
    }
    set ::pin_kinds($key) $kind
  }
  return $::pin_kinds($key)
}

# CLOCK NETWORK
# Traced from every input port through buffers, inverters and clock gates. A
# port is a clock port when its network reaches a register clock pin (a
# flip-flop, latch or macro clock by its Liberty). A trunk net is a net of
# that network with no register clock pin among its loads: the nets from the
# port to the last buffers before the flip-flops and macros.
set trunks {}
set clock_ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "INPUT" || [$bterm getNet] == "NULL" } {
    continue
  }
  set network {}
  set nets [list [$bterm getNet]]
  set seen [dict create]
  set reaches_register 0
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    set leaf 0
    set followed {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] != "INPUT" } {
        continue
      }
      set kind [lib_pin_kind [[$iterm getInst] getMaster] [$iterm getMTerm]]
      if { $kind == "register_clock" } {
        set leaf 1
      } elseif { $kind == "buffer_input" || $kind == "gate_clock" } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend followed [$output getNet]
          }
        }
      }
    }
    if { $leaf } {
      set reaches_register 1
    } else {
      lappend network $net
    }
    lappend nets {*}$followed
  }
  if { $reaches_register } {
    lappend clock_ports [$bterm getName]
    lappend trunks {*}$network
  }
}
set trunks [lsort -unique $trunks]

# CLOCK TRUNKS OFF M6 AND M7
# Every wire segment of a trunk counts when it lies below M6 or above M7,
# unless it lies wholly inside one of the net's own pins (instance pin or
# port) grown by 1 um on every side. That allowance holds the short jog that
# reaches a pin's access point and nothing longer. Vias are not counted, so a
# via stack down to a pin passes.
set stub_reach [expr { round(1.0 * $dbu) }]
set trunk_offenders 0
set unrouted_trunks 0
set trunk_segments 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $trunks {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    incr unrouted_trunks
    continue
  }
  set pins {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend pins [list [expr { [$box xMin] - $stub_reach }] [expr { [$box yMin] - $stub_reach }] \
      [expr { [$box xMax] + $stub_reach }] [expr { [$box yMax] + $stub_reach }]]
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set box [odb::dbWirePathShape_shape_get $path_shape]
      if { [$box isVia] } {
        continue
      }
      incr trunk_segments
      set layer [$box getTechLayer]
      set level [$layer getRoutingLevel]
      if { $level == 6 || $level == 7 } {
        continue
      }
      set stub 0
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if { [$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1 } {
          set stub 1
          break
        }
      }
      if { !$stub } {
        incr trunk_offenders
        if { $trunk_offenders <= 20 } {
          puts [format "trunk %s: %s segment %.3f %.3f %.3f %.3f" [$net getName] [$layer getName] \
            [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
            [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
        }
      }
    }
  }
  $paths -delete
}

# SHAPES ON RESERVED M7 TRACKS
# Track k lies at x = 0.016 + 0.256k um from the die origin and is one M7 wire
# wide. A shape is on it when its x range overlaps the track's, touching edges
# aside: signal and supply wiring, via landings, fill, ports and instance pins
# or obstructions.
set m7 [$tech findLayer M7]
set track_first [expr { round(0.016 * $dbu) }]
set track_pitch [expr { round(0.256 * $dbu) }]
set half_width [expr { [$m7 getWidth] / 2 }]
set reserved_offenders 0
set m7_shapes 0

proc on_reserved_track { x0 x1 } {
  upvar #0 track_first first track_pitch pitch half_width half
  set k [expr { int(floor(double($x0 - $half - $first) / $pitch)) + 1 }]
  return [expr { $first + $k * $pitch - $half < $x1 }]
}

proc count_reserved { layer x0 y0 x1 y1 what } {
  if { $layer != $::m7 } {
    return
  }
  incr ::m7_shapes
  if { ![on_reserved_track $x0 $x1] } {
    return
  }
  incr ::reserved_offenders
  if { $::reserved_offenders <= 20 } {
    puts [format "reserved track: %s at x %.3f to %.3f, y %.3f to %.3f" $what \
      [expr { $x0 / double($::dbu) }] [expr { $x1 / double($::dbu) }] \
      [expr { $y0 / double($::dbu) }] [expr { $y1 / double($::dbu) }]]
  }
}

proc count_reserved_box { box what } {
  count_reserved [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $what
}

proc count_reserved_via { via x y what } {
  foreach box [$via getBoxes] {
    count_reserved [$box getTechLayer] [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
      [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }] $what
  }
}

foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          set point [odb::dbWirePathShape_point_get $path_shape]
          count_reserved_via $via [$point getX] [$point getY] "net [$net getName] via"
        } else {
          count_reserved_box $shape "net [$net getName]"
        }
      }
    }
    $paths -delete
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        count_reserved_box $sbox "supply [$net getName]"
        continue
      }
      set via [$sbox getTechVia]
      if { $via == "NULL" } {
        set via [$sbox getBlockVia]
      }
      lassign [$sbox getViaXY] via_x via_y
      count_reserved_via $via $via_x $via_y "supply [$net getName] via"
    }
  }
}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  count_reserved [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "fill"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      count_reserved_box $box "port [$bterm getName]"
    }
  }
}
# No master of the kit or the macros has M7 geometry. Should one appear, each
# of its instances that spans a reserved track counts.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![info exists m7_masters([$master getName])] } {
    set m7_masters([$master getName]) 0
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if { [$box getTechLayer] == $m7 } {
            set m7_masters([$master getName]) 1
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if { [$box getTechLayer] == $m7 } {
        set m7_masters([$master getName]) 1
      }
    }
  }
  set box [$inst getBBox]
  if { $m7_masters([$master getName]) && [on_reserved_track [$box xMin] [$box xMax]] } {
    incr reserved_offenders
    puts "reserved track: instance [$inst getName] of [$master getName] has M7 geometry"
  }
}

# PADDING
# Scan flip-flops and cells with four or more inputs by their Liberty, clock
# pins included, carry one site of padding on each side, as flow/padding.tcl
# sets it. The placer keeps each cell's padding clear of its neighbours and of
# their padding, so two padded neighbours stand two sites apart. Fillers are
# left out, since they go in after routing.
proc padded { master } {
  set name [$master getName]
  if { ![info exists ::padded_masters($name)] } {
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    set ::padded_masters($name) [string match SDF* $name]
    if { $lib_cell != "" } {
      set inputs [get_lib_pins -quiet -of_objects $lib_cell -filter "direction == input"]
      if { [llength $inputs] >= 4 } {
        set ::padded_masters($name) 1
      }
    }
  }
  return $::padded_masters($name)
}

set padding_offenders 0
set padded_count 0
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [$master getType] == "CORE_SPACER" } {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst [padded $master]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $cells $i] x0 x1 inst pad
    if { !$pad } {
      continue
    }
    incr padded_count
    set left_gap $site_width
    set left_need $site_width
    if { $i > 0 } {
      lassign [lindex $cells [expr { $i - 1 }]] - left_x1 - left_pad
      set left_gap [expr { $x0 - $left_x1 }]
      set left_need [expr { (1 + $left_pad) * $site_width }]
    }
    set right_gap $site_width
    set right_need $site_width
    if { $i < $count - 1 } {
      lassign [lindex $cells [expr { $i + 1 }]] right_x0 - - right_pad
      set right_gap [expr { $right_x0 - $x1 }]
      set right_need [expr { (1 + $right_pad) * $site_width }]
    }
    if { $left_gap < $left_need || $right_gap < $right_need } {
      incr padding_offenders
      if { $padding_offenders <= 20 } {
        puts [format "padding: %s (%s) has %.3f um left and %.3f um right, needs %.3f and %.3f" \
          [$inst getName] [[$inst getMaster] getName] \
          [expr { $left_gap / double($dbu) }] [expr { $right_gap / double($dbu) }] \
          [expr { $left_need / double($dbu) }] [expr { $right_need / double($dbu) }]]
      }
    }
  }
}

# VERDICT
puts "clock ports: [join $clock_ports {, }], [llength $trunks] trunk nets, $unrouted_trunks of them unrouted,\
  $trunk_segments trunk wire segments"
puts "M7 shapes: $m7_shapes, padded cells: $padded_count"
puts "RULE clock_trunk_off_m6_m7 $trunk_offenders"
puts "RULE reserved_track_shapes $reserved_offenders"
puts "RULE padding_missing $padding_offenders"
set unjudged {}
if { [llength $clock_ports] == 0 || [llength $trunks] == 0 } {
  lappend unjudged "no clock trunk found"
}
if { $unrouted_trunks > 0 } {
  lappend unjudged "$unrouted_trunks trunk nets have no routed wire"
}
if { $padded_count == 0 } {
  lappend unjudged "no padded cell found"
}
if { [llength $unjudged] > 0 } {
  puts "RULE FAIL: [join $unjudged {, }]"
  exit 1
}
if { $trunk_offenders + $reserved_offenders + $padding_offenders > 0 } {
  puts "RULE FAIL"
  exit 1
}
puts "RULE PASS"
