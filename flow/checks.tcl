source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# The flow's copy of its SDC has already lost any constraint whose objects
# are missing, so each mode's committed file is read here and every such
# warning counts.
tee -variable sdc_log -quiet [list read_sdc $::env(CHECK_SDC)]
foreach line [split $sdc_log "\n"] {
  if { [regexp {STA-\d+\].*(not found|no valid objects)} $line] } {
    lappend failures "SDC: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
# Shift holds scan_en at 1, and OpenSTA passes no edge through an ICG whose
# SE is held at 1, so every gated flop looks unclocked there. Sign-off times
# that mode itself; here shift is held only to matching constraints.
if { $::env(CHECK_ENDPOINTS) } {
  tee -variable setup_log -quiet { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
  foreach line [split $setup_log "\n"] {
    if { [string trim $line] != "" } {
      lappend failures "check_setup: $line"
    }
  }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro [$inst getName] lies outside the core"
  }
}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    set b [$second getBBox]
    if { $first != $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
         && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if { [catch { check_placement -verbose } message] } {
  lappend failures "check_placement: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    lappend failures "check_power_grid $net: $message"
  }
}

# TIMING IN THIS MODE
# Reported only. Ideal clocks and placement parasitics.
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  utl::error FLW 960 "[llength $failures] flow checks failed."
}
utl::info FLW 961 "Flow checks passed."
