# SCAN CHAINS
# Sixteen chains of equal length from scan_in[i] to scan_out[i], stitched by
# the global placement. The two clocks are related and balanced, and in shift
# both run at 100 MHz, so a chain may cross from cfg_clk to core_clk, once, at
# the end of its cfg_clk part. SDFH has only QN, so every stage inverts.
set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# What drives an input pin, seen through buffers, inverters and clock gates:
# {port NAME}, {cell INSTANCE} or {none}.
proc source_of { iterm } {
  while { 1 } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return none
    }
    if { [llength [$net getBTerms]] > 0 } {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver NULL
    foreach net_iterm [$net getITerms] {
      if { [$net_iterm isOutputSignal] } {
        set driver [$net_iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return none
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set iterm [$driver findITerm CLK]
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set iterm [$driver findITerm A]
    } else {
      return [list cell $driver]
    }
  }
}

# FLOPS AND THEIR CLOCKS
set clock_of [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend scan_flops $inst
    lassign [source_of [$inst findITerm CLK]] kind clock
    if { $kind != "port" } {
      utl::error FLW 950 "Scan flop [$inst getName] has no clock port."
    }
    dict set clock_of $inst $clock
  }
}

# Reset synchronizer stages after the asynchronous pair stay off the chain ends.
set synchronizer_flops {}
foreach inst $scan_flops {
  lassign [source_of [$inst findITerm D]] kind source
  if { $kind == "cell" && [string match DFFASR* [[$source getMaster] getName]] } {
    lappend synchronizer_flops $inst
  }
}
foreach inst $scan_flops {
  lassign [source_of [$inst findITerm D]] kind source
  if { $kind == "cell" && [lsearch -exact $synchronizer_flops $source] >= 0 } {
    lappend synchronizer_flops $inst
  }
}

# ORDER
# The flops are cut into vertical strips of equal count, one a chain. Within
# a strip each clock's flops climb the west half and come down the east half,
# so a chain starts and ends near the south edge, where the scan pins are.
proc by_x { a b } {
  expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] }
}
proc by_y { a b } {
  expr { [lindex [$a getLocation] 1] - [lindex [$b getLocation] 1] }
}

set flops [lsort -command by_x $scan_flops]
set chains {}
for { set strip 0 } { $strip < $chain_count } { incr strip } {
  set first [expr { $strip * [llength $flops] / $chain_count }]
  set last [expr { ($strip + 1) * [llength $flops] / $chain_count - 1 }]
  set chain {}
  foreach clock [lsort -unique [dict values $clock_of]] {
    set part {}
    foreach flop [lrange $flops $first $last] {
      if { [dict get $clock_of $flop] == $clock } {
        lappend part $flop
      }
    }
    set middle [expr { [llength $part] / 2 }]
    lappend chain {*}[lsort -command by_y [lrange $part 0 [expr { $middle - 1 }]]]
    lappend chain {*}[lsort -decreasing -command by_y [lrange $part $middle end]]
  }
  set last [llength $chain]
  while { [lsearch -exact $synchronizer_flops [lindex $chain [incr last -1]]] >= 0 } {}
  lappend chains [concat [lreplace $chain $last $last] [lindex $chain $last]]
}

# STITCH
set chain_index 0
foreach chain $chains {
  set scan_in [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
  foreach net_iterm [$scan_in getITerms] {
    if { [$net_iterm isInputSignal] && [string match BUF* [[[$net_iterm getInst] getMaster] getName]] } {
      set scan_in [[[$net_iterm getInst] findITerm Y] getNet]
    }
  }
  set previous $scan_in
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The RTL ties scan_out low. The tie cell goes, and the last stage drives
  # the port through the port buffer, or through a new one.
  set scan_out [[$block findBTerm "scan_out\[$chain_index\]"] getNet]
  foreach net_iterm [$scan_out getITerms] {
    if { [$net_iterm isOutputSignal] } {
      set driver [$net_iterm getInst]
    }
  }
  if { [string match TIE* [[$driver getMaster] getName]] } {
    odb::dbInst_destroy $driver
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain_index"]
    [$buffer findITerm Y] connect $scan_out
  } else {
    set buffer $driver
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    foreach net_iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$net_iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  [$buffer findITerm A] connect $previous
  $buffer setLocation {*}[[lindex $chain end] getLocation]
  $buffer setPlacementStatus PLACED
  incr chain_index
}

global_connect

set lengths [lmap chain $chains { llength $chain }]
utl::info FLW 951 "Stitched [llength $scan_flops] scan flops into [llength $chains] chains of [join $lengths {, }]."
