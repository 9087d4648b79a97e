# CLOCK WIRES
# The trunks are routed on M6 and M7, so the tree is sized with their mean
# resistance and capacitance instead of the platform's clock estimate of
# 51 ohm/um.
set_wire_rc -clock -layers {M6 M7}

# PADDING
source [file join [file dirname [info script]] padding.tcl]

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of its own whose arrival it
# does not set. The clock pins leave the net here, and sram_clocks.tcl hangs
# each on the register tree after it is built and balanced, a set time ahead
# of the registers.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
    if { $lib_pin != "" && [get_property $lib_pin is_register_clock] && [$iterm getNet] != "NULL" } {
      lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
utl::info FLW 700 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock nets."
