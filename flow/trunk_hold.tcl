# CLOCK TRUNKS: FINDING, MEASURING AND HOLDING THEM
# Procedures shared by flow/trunk_pass.tcl and flow/detail_route.tcl.
#
# The detailed router moves the wires of every net that it reads as a
# routed signal net, the clock trunks too, and marking their wires FIXED or
# the nets dont_touch changes nothing. A special net's wires are fixed shapes
# to it, and the router reads only the special wiring of such a net. So a
# trunk is held for one run by making it special with a copy of its wires as
# special wiring, and released after the run by removing that copy. The
# router writes back the wires of every net that it read, and a special net's
# own wire comes back empty, so the held net's wire is detached from the net
# for the run (it stays in the database, unread) and attached again after. The router also stops on a special net that
# has global routing guides (DRT-0218: guide not connected to the design), so
# a held net's guides are kept aside for the run and made again after it.
# With a special net on instance pins, the router crashes as it writes the
# pins' access points back (signal 11 in dbITerm::setAccessPoint), so a held
# net also leaves its pins for the run, a port waiting on a net of its own,
# and goes back on them after it.

# A clock net that reaches no register clock pin: the nets from the ports to
# the last buffers before the flip-flops and the macros. flow/route.tcl marked
# every net of the clock networks as a clock net.
proc trunk_register_clock_pin { iterm } {
  set master [[$iterm getInst] getMaster]
  set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
  return [expr { $lib_pin != "" && [get_property $lib_pin is_register_clock] }]
}

proc trunk_nets { block } {
  set trunks {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [trunk_register_clock_pin $iterm] } {
        set leaf 1
        break
      }
    }
    if { !$leaf } {
      lappend trunks $net
    }
  }
  return $trunks
}

# Segments of a net's wire below M6 or above M7 that lie not wholly within
# one of its pins grown by 1 um: the rule report's measure. Vias do not count.
proc trunk_offending_segments { net } {
  set reach [expr { round(1.0 * [[ord::get_db_block] getDbUnitsPerMicron]) }]
  set pins {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend pins [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
      [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
  }
  set count 0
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
        incr count
      }
    }
  }
  $paths -delete
  return $count
}

# Each wire segment becomes a special box of its own rectangle (truncated
# ends, so nothing grows), each via a special via at the same place.
proc trunk_hold { nets } {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held 0
  foreach net $nets {
    if { [$net getWire] == "NULL" } {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          set point [odb::dbWirePathShape_point_get $path_shape]
          odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
        } else {
          set dx [expr { [$shape xMax] - [$shape xMin] }]
          set dy [expr { [$shape yMax] - [$shape yMin] }]
          set direction [expr { $dx >= $dy ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL }]
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
            STRIPE $direction
        }
      }
    }
    $paths -delete
    set kept {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    set ::trunk_guides($net) $kept
    $net clearGuides
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins $iterm
      $iterm disconnect
    }
    foreach bterm [$net getBTerms] {
      lappend pins $bterm
      set holder [odb::dbNet_create [$net getBlock] "trunk_hold_[$bterm getId]"]
      $bterm connect $holder
    }
    set ::trunk_pins($net) $pins
    set wire [$net getWire]
    $wire detach
    set ::trunk_wires($net) $wire
    $net setSpecial
    incr held
  }
  return $held
}

proc trunk_release { nets } {
  foreach net $nets {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if { [info exists ::trunk_wires($net)] } {
      $::trunk_wires($net) attach $net
      unset ::trunk_wires($net)
    }
    if { [info exists ::trunk_pins($net)] } {
      foreach term $::trunk_pins($net) {
        set holder [$term getNet]
        $term connect $net
        if { $holder != "NULL" } {
          odb::dbNet_destroy $holder
        }
      }
      unset ::trunk_pins($net)
    }
    if { [info exists ::trunk_guides($net)] } {
      foreach kept $::trunk_guides($net) {
        lassign $kept layer via_layer x0 y0 x1 y1 congested connected jumper
        set box [odb::Rect]
        $box init $x0 $y0 $x1 $y1
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsConnectedToTerm $connected
        $guide setIsJumper $jumper
      }
      unset ::trunk_guides($net)
    }
  }
}
