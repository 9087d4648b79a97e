# SUPPLY PINS OF THE CLOCK DELAY BUFFERS
# The post-route repair marks its clock delay buffers do-not-touch, so that
# no later repair resizes or removes them, and global_connect passes over
# such cells: on the routed layout of 05126bf the VDD and VSS pins of all ten
# (port_clock_delay_*, setup_clock_delay_*) stayed on no net, and sign-off's
# grid check failed on them. This step ties every cell's supply pins with the
# marks lifted, restores the marks, and fails if any supply pin is left on no
# net. The cells sit on the rails, so no wire changes. It reads
# 5_7_mend_clear.odb and writes 5_route.odb, the routed result that ORFS's
# finishing steps read.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_7_mend_clear.odb 5_1_grt.sdc
set block [ord::get_db_block]

set marked {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend marked $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $marked {
  $inst setDoNotTouch 1
}

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { ($kind == "POWER" || $kind == "GROUND") && [$iterm getNet] == "NULL" } {
      incr open_pins
      utl::warn FLW 771 "[$inst getName]/[[$iterm getMTerm] getName] is on no net."
    }
  }
}
if { $open_pins > 0 } {
  utl::error FLW 772 "$open_pins supply pins on no net."
}
utl::info FLW 773 "[llength $marked] do-not-touch cells; every supply pin is on a net."
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
