# POST-ROUTE REPAIR: SLEW BY DRIVER SIZE AND LOAD SPLIT
# Sourced by eco_skew.tcl inside its incremental global route, with $block
# set and the first pass's extraction read.
#
# On the routed layout of f41d152, sign-off found 72 pins over the 320 ps
# slew limit at SS and 49 at FF, on 24 nets (flow extraction of the first
# pass). repair_design in the first pass times the nets that it adds with
# no wire (EST-0027) and resized none of the drivers: 12 of the 24 nets are
# driven by INVx1 through 30 to 55 um of wire with two or three loads, and
# the 86-load select net of drain, which it gave one BUFx24, has 117 ps of
# wire delay at FF, so that its far loads see 353 ps whatever the driver's
# size (BUFx6f to BUFx24 all give 353 to 383 ps).
#
# This step works on the extracted wires, which a resize keeps:
# - A net gets the smallest larger driver of the same function and
#   threshold that brings every pin of the net under the limit less the
#   margin, at every corner.
# - A net that no size clears and that has four loads or more is split: its
#   loads are grouped by place, and each group gets its own buffer at the
#   group's centre, fed by the net. With fewer loads the net gets one
#   buffer beside its driver, ahead of all its loads.
# A resize keeps the net and its extracted wire, so its timing holds once
# routed. A buffer leaves the net that feeds it with the wire of all its
# old loads and its own net with none until both are rerouted: in a trial
# on the routed layout of f41d152 a buffer after a register made a scan
# path 4 ps faster than estimated (hold +0.9 ps routed), so registers are
# resized like any other driver. Buffers are kept only where the worst
# setup through the net stays above the repair margin or does not get
# worse; buffers taken back are reported. What remains over the limit is
# reported by name.

set eco_slew_margin [expr { [info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0.10 }]
set eco_slew_group_loads 4
set eco_slew_buffer BUFx6f_ASAP7_75t_L

# Pins over the limit, from the report of every corner, by name. The
# limit is the report's own; the design has one.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s*(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin limit] } {
      lappend pins $pin
      if { [info exists ::eco_slew_limit] && $limit != $::eco_slew_limit } {
        utl::error FLW 789 "Slew limits $limit and $::eco_slew_limit; this step knows one."
      }
      set ::eco_slew_limit $limit
    } elseif { [regexp {VIOLATED} $line] } {
      utl::error FLW 790 "Unparsed slew report line: $line"
    }
  }
  return [lsort -unique $pins]
}

proc db_iterm { pin_name } {
  set k [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr { $k - 1 }]]
  set inst [$::block findInst $inst_name]
  if { $inst == "NULL" } {
    set inst [$::block findInst [string map {"[" "\\[" "]" "\\]"} $inst_name]]
  }
  if { $inst == "NULL" } {
    return NULL
  }
  return [$inst findITerm [string range $pin_name [expr { $k + 1 }] end]]
}

proc sta_pin { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins -quiet $name]
}

# Worst slew over the pins of a net, at every corner, against its limit.
proc net_slew_ratio { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta_pin $iterm]
    if { [llength $pin] != 1 } {
      utl::error FLW 780 "No timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
    }
    set slew [get_property $pin slew_max]
    set ratio [expr { $slew / $::eco_slew_limit }]
    if { $ratio > $worst } {
      set worst $ratio
    }
  }
  return $worst
}

proc vt_of { master } {
  regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt
  return $vt
}

proc banned { cell_name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $cell_name] } {
      return 1
    }
  }
  return 0
}

# Larger cells of the same function and threshold, smallest first: the
# names that differ only in drive strength, kept where the timing library
# finds them equivalent. The cell bans keep repair from bringing in new
# kinds of cells; a banned kind already in the design, such as the scan
# flops that the flow puts in by script, may change size.
proc larger_cells { master } {
  if { ![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(L|SL|R)$} $master -> base vt] } {
    return {}
  }
  set lib_cell [lindex [get_lib_cells $master] 0]
  set area [get_property $lib_cell area]
  set sizes {}
  set names [dict create]
  foreach cell [get_lib_cells -quiet "${base}x*_ASAP7_75t_$vt"] {
    set name [get_name $cell]
    if { [dict exists $names $name] } {
      continue
    }
    dict set names $name 1
    if { ![regexp "^${base}x\\d+f?_ASAP7_75t_$vt\$" $name] || ([banned $name] && ![banned $master])
         || ![sta::equiv_cells $cell $lib_cell] } {
      continue
    }
    set cell_area [get_property $cell area]
    if { $cell_area > $area } {
      lappend sizes [list $name $cell_area]
    }
  }
  return [lmap entry [lsort -real -index 1 $sizes] { lindex $entry 0 }]
}

proc worst_setup_through { net } {
  set paths [find_timing_paths -path_delay max -through [get_nets -quiet [$net getName]] -group_path_count 1]
  if { [llength $paths] == 0 } {
    return 1000.0
  }
  return [get_property [lindex $paths 0] slack]
}

# Groups of load pins by place: k-means on x and y, started from loads
# evenly spaced in x, ten rounds.
proc group_loads { iterms count } {
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set points [lsort -integer -index 1 $points]
  set centres {}
  for { set k 0 } { $k < $count } { incr k } {
    set point [lindex $points [expr { ($k * [llength $points] + [llength $points] / 2) / $count }]]
    lappend centres [lrange $point 1 2]
  }
  for { set round 0 } { $round < 10 } { incr round } {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point iterm x y
      set best 0
      set best_distance -1
      for { set k 0 } { $k < $count } { incr k } {
        lassign [lindex $centres $k] cx cy
        set distance [expr { abs($x - $cx) + abs($y - $cy) }]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best $k
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set centres {}
    foreach group $groups {
      if { [llength $group] == 0 } {
        lappend centres {0 0}
        continue
      }
      set sx 0
      set sy 0
      foreach point $group {
        incr sx [lindex $point 1]
        incr sy [lindex $point 2]
      }
      lappend centres [list [expr { $sx / [llength $group] }] [expr { $sy / [llength $group] }]]
    }
  }
  set result {}
  foreach group $groups centre $centres {
    if { [llength $group] > 0 } {
      lappend result [list [lmap point $group { lindex $point 0 }] $centre]
    }
  }
  return $result
}

# A buffer at x, y (database units) fed by the net of the loads, which move
# to its output.
proc insert_slew_buffer { load_iterms x y index } {
  set net [[lindex $load_iterms 0] getNet]
  set master [[ord::get_db] findMaster $::eco_slew_buffer]
  set buffer [odb::dbInst_create $::block $master slew_buffer_$index]
  set output_net [odb::dbNet_create $::block slew_buffer_net_$index]
  if { $buffer == "NULL" || $output_net == "NULL" } {
    utl::error FLW 781 "No slew buffer slew_buffer_$index ahead of [[[lindex $load_iterms 0] getInst] getName]."
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm $load_iterms {
    $iterm disconnect
    $iterm connect $output_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output_net
  return $buffer
}

# Takes a buffer out again: its loads return to the net that feeds it.
proc remove_slew_buffer { buffer } {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  foreach iterm $loads {
    $iterm connect $input_net
  }
}

set slew_pins [slew_violators]
set slew_nets [dict create]
foreach pin_name $slew_pins {
  set iterm [db_iterm $pin_name]
  if { $iterm == "NULL" } {
    utl::error FLW 782 "No pin $pin_name in the database."
  }
  set net [$iterm getNet]
  if { $net != "NULL" && ![$net isSpecial] } {
    dict set slew_nets $net 1
  }
}
utl::info FLW 783 "[llength $slew_pins] pins over the slew limit on [dict size $slew_nets] nets; margin [expr { round($eco_slew_margin * 100) }]%."

set slew_resized 0
set slew_buffers 0
set slew_withdrawn 0
set slew_left {}
set target [expr { 1.0 - $eco_slew_margin }]
foreach net [dict keys $slew_nets] {
  set driver [$net getFirstOutput]
  if { [$net getSigType] == "CLOCK" } {
    lappend slew_left "[$net getName] (clock net, left to the tree)"
    continue
  }
  if { $driver == "NULL" } {
    lappend slew_left "[$net getName] (no driving cell)"
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set before [net_slew_ratio $net]
  set setup_before [worst_setup_through $net]

  # DRIVER SIZE
  # The size that clears the target is kept; if none does, the driver keeps
  # its own size and the net gets buffers.
  if { ![$inst isDoNotTouch] } {
    set chosen_ratio $before
    set sized $master
    foreach size [larger_cells $master] {
      replace_cell [get_cells -quiet [$inst getName]] $size
      set ratio [net_slew_ratio $net]
      set sized $size
      if { $ratio <= $target } {
        break
      }
    }
    if { $sized != $master && $ratio <= $target } {
      incr slew_resized
      utl::info FLW 784 [format "%s: %s to %s, worst slew %.0f%% to %.0f%% of the limit." \
        [$net getName] $master $sized [expr { 100 * $before }] [expr { 100 * $ratio }]]
      continue
    }
    if { $sized != $master } {
      replace_cell [get_cells -quiet [$inst getName]] $master
    }
  }

  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }

  # LOAD SPLIT OR DRIVER BUFFER
  # Four loads or more are grouped by place, a group to 24 loads or fewer;
  # fewer loads get one buffer beside the driver.
  if { [$inst isDoNotTouch] } {
    lappend slew_left [format "%s (%s, do not touch, %d loads, %.0f%% of the limit)" [$net getName] \
      [[$inst getMaster] getName] [llength $loads] [expr { 100 * $before }]]
    continue
  }
  if { [llength $loads] >= $eco_slew_group_loads } {
    set count [expr { ([llength $loads] + 23) / 24 }]
    set groups [group_loads $loads [expr { $count < 2 ? 2 : $count }]]
  } else {
    lassign [$inst getLocation] x y
    set groups [list [list $loads [list $x $y]]]
  }
  set buffers {}
  foreach group $groups {
    lassign $group group_loads centre
    lappend buffers [insert_slew_buffer $group_loads {*}$centre $slew_buffers]
    incr slew_buffers
  }
  set setup_after [worst_setup_through $net]
  set worst_after [net_slew_ratio $net]
  foreach buffer $buffers {
    set ratio [net_slew_ratio [[$buffer findITerm Y] getNet]]
    if { $ratio > $worst_after } {
      set worst_after $ratio
    }
  }
  if { $setup_after < $eco_setup_margin && $setup_after < $setup_before } {
    foreach buffer $buffers {
      remove_slew_buffer $buffer
    }
    incr slew_withdrawn [llength $buffers]
    utl::info FLW 785 [format "%s: %d buffers taken back, setup %.1f ps would become %.1f ps." \
      [$net getName] [llength $buffers] $setup_before $setup_after]
    lappend slew_left [format "%s (%s, %d loads, %.0f%% of the limit)" [$net getName] [[$inst getMaster] getName] \
      [llength $loads] [expr { 100 * [net_slew_ratio $net] }]]
    continue
  }
  utl::info FLW 786 [format "%s: %d buffers for %d loads, worst slew %.0f%% to %.0f%% of the limit (new nets without wire), setup %.1f to %.1f ps." \
    [$net getName] [llength $buffers] [llength $loads] [expr { 100 * $before }] [expr { 100 * $worst_after }] $setup_before $setup_after]
}
utl::info FLW 787 "Slew: $slew_resized drivers resized, $slew_buffers buffers added, $slew_withdrawn taken back, [llength $slew_left] nets left."
foreach entry $slew_left {
  utl::warn FLW 788 "Left over the slew limit: $entry"
}
eco_report "after slew repair"
