# SRAM CLOCKS
# cts.tcl takes the macros' clock pins off the clock nets, so that the tree
# builder gives them no tree of their own. Here each pin gets a chain of
# clock buffers from a net of the register tree that is not behind a clock
# gate, so that the macro is clocked SRAM_CLOCK_LEAD ahead of the registers'
# mean arrival at the slow corner.
#
# Why ahead: on the tree database of d49ad0d, with each macro hung on a
# buffer beside its pin fed from the nearest leaf driver's input net, the
# macros were clocked 0 to 25 ps after the registers' mean (the feed nets
# lay up to 120 um from the pins, 138 ps of wire and buffer), the read paths
# into the stage decisions missed setup by up to 99 ps, the macro inputs
# missed hold by up to 59 ps, and the macro inputs had 164 ps or more of
# setup slack. The macros' clock-to-output is 218 ps at every corner, so an
# early clock costs no hold on the read side. On the same database before
# repair, with the chains below (80 ps asked, 336 to 372 ps reached against
# 367 ps), the worst read path into a decision had -0.3 ps, every macro
# input met hold (+7.5 ps worst) and kept 57 ps or more of setup slack.
#
# The chain starts at the leaf driver nearest to the pin and climbs the tree
# one level at a time until the macro's arrival is no later than the
# target; BUFx2 cells at the pin then take it to within one step of it.
# Needs ::sram_clock_pins from cts.tcl and clock_children from post_cts.tcl.

set ::sram_clock_lead 80e-12
set ::sram_chain_buffer BUFx8_ASAP7_75t_L
set ::sram_pad_buffer BUFx2_ASAP7_75t_L
set ::sram_chain_spacing 45000
set ::sram_pad_step 12e-12

# The net's driving instance term, or "" for a port's net.
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Late rising arrival of the clock at a pin at the slow corner, in seconds,
# with placement parasitics.
proc sram_arrival { iterm } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set pin [sta::find_pin [odb_iterm_name $iterm]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $times core_clk slow]
}

proc odb_iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A chain of buffers from a net to a pin: the first beside the net's driver,
# so that the tree net takes one buffer input and no long wire, the others
# spaced along the straight line from there to the pin, the last at the pin.
# Returns the chain's instances and nets, first to last.
proc sram_chain { feed iterm name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::sram_chain_buffer]
  lassign [[net_driver $feed] getAvgXY] - x0 y0
  lassign [$iterm getAvgXY] - x1 y1
  set distance [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set count [expr { max(1, int(ceil(double($distance) / $::sram_chain_spacing))) }]
  set insts {}
  set nets {}
  set net $feed
  for { set i 0 } { $i <= $count } { incr i } {
    set buffer [odb::dbInst_create $block $master "${name}_$i"]
    set output [odb::dbNet_create $block "${name}_${i}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set x [expr { int($x0 + ($x1 - $x0) * $i / $count) }]
    set y [expr { int($y0 + ($y1 - $y0) * $i / $count) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend insts $buffer
    lappend nets $output
    set net $output
  }
  $iterm connect $net
  return [list $insts $nets]
}

# A delay buffer between the pin and its net, at the pin.
proc sram_pad { iterm name } {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_pad_buffer] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [$iterm getAvgXY] - x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Takes a pad out again.
proc sram_unpad { buffer iterm } {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  $iterm disconnect
  $iterm connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc sram_unchain { chain iterm } {
  lassign $chain insts nets
  $iterm disconnect
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# Register leaves of a macro's former clock net, not behind a clock gate.
proc sram_leaves { root } {
  set leaves {}
  set nets [list $root]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      set lib_pin [lindex [get_lib_pins -quiet */[[[$load getInst] getMaster] getName]/[[$load getMTerm] getName]] 0]
      if { [$load isInputSignal] && $lib_pin != "" && [get_property $lib_pin is_register_clock]
           && ![[[$load getInst] getMaster] isBlock] } {
        lappend leaves $net
      }
    }
    foreach child [clock_children $net] {
      set master [[[lindex $child 0] getInst] getMaster]
      if { ![string match ICG* [$master getName]] } {
        lappend nets [lindex $child 1]
      }
    }
  }
  return [lsort -unique $leaves]
}

estimate_parasitics -placement
set sram_target [expr { [mean_clock_arrival core_clk slow] * 1e-12 - $::sram_clock_lead }]
utl::info FLW 708 [format "SRAM clock target %.1f ps at the slow corner." [expr { $sram_target * 1e12 }]]
set ::sram_clock_count 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] - pin_x pin_y
  set nearest ""
  foreach leaf [sram_leaves $root] {
    if { [net_driver $leaf] == "" } {
      continue
    }
    lassign [[net_driver $leaf] getAvgXY] - x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $nearest == "" || $distance < $nearest_distance } {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if { $nearest == "" } {
    utl::error FLW 701 "No register leaf of [$root getName] for [[$iterm getInst] getName]."
  }
  set name "sram_clock_[incr ::sram_clock_count]"
  # Climb from the leaf driver's input net.
  set feed [[[net_driver $nearest] getInst] findITerm A]
  set feed [$feed getNet]
  while { 1 } {
    set chain [sram_chain $feed $iterm $name]
    set arrival [sram_arrival $iterm]
    set driver [net_driver $feed]
    if { $arrival <= $sram_target + $::sram_pad_step / 2 || $driver == ""
         || [[$driver getInst] findITerm A] == "NULL" } {
      break
    }
    sram_unchain $chain $iterm
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  # Pad at the pin while that brings the arrival closer to the target.
  set pads 0
  while { $arrival < $sram_target - $::sram_pad_step / 2 && $pads < 8 } {
    incr pads
    set pad [sram_pad $iterm "${name}_pad_$pads"]
    set padded [sram_arrival $iterm]
    if { abs($padded - $sram_target) >= abs($arrival - $sram_target) } {
      sram_unpad $pad $iterm
      incr pads -1
      break
    }
    set arrival $padded
  }
  utl::info FLW 702 [format "%s clocked by %s from %s, %d buffers and %d pads, %.1f ps at the slow corner." \
    [[$iterm getInst] getName] $name [$feed getName] [llength [lindex $chain 0]] $pads [expr { $arrival * 1e12 }]]
}
