# PADDING
# The repair in this step ends with detailed placement, which keeps the
# padding only if this session sets it.
source [file join [file dirname [info script]] padding.tcl]

source [file join [file dirname [info script]] reserved_check.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
check_placement -verbose

# CLOCK NET TYPES
# The global router gives the clock layer range only to nets marked as clock
# nets that clock no register directly. The tree builder marks the nets that
# it makes, but the clock gates' outputs from synthesis and the nets of the
# balancing, delay and SRAM buffers added after it stay signal nets, and on
# the routed database of d49ad0d the rule report found 699 trunk wires off
# M6 and M7 on them. Every net that a clock port reaches through buffers,
# inverters and clock gates is marked as a clock net here.
proc mark_clock_network { port_net } {
  set count 0
  set nets [list $port_net]
  set seen [dict create]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    if { [$net getSigType] != "CLOCK" } {
      $net setSigType CLOCK
      incr count
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if { $lib_cell == "" } {
        continue
      }
      set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
      if { [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]
           || ($lib_pin != "" && [get_property $lib_pin is_clock] && ![get_property $lib_pin is_register_clock]) } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $count
}
foreach clock_port {core_clk cfg_clk} {
  set marked [mark_clock_network [[[ord::get_db_block] findBTerm $clock_port] getNet]]
  utl::info FLW 732 "$marked nets of the $clock_port network marked as clock nets."
}

# LAYER ADJUSTMENTS AND LAYERS
source [file join [file dirname [info script]] routing_layers.tcl]

# CLOCK RULES
# The tree builder gives its root nets a double-spacing rule. On this floorplan
# the global router met overflow in the macro channels, then relaxed those
# rules one net at a time and began its 30 iterations again for each, for over
# two hours. The layer range above is the trunk rule, so the spacing rule goes.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
  }
}
