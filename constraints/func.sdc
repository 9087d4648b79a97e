# The flow reads a copy of this file from its results folder, and names the original in SDC_FILE.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints clocks.sdc]]} {
    set constraints [file dirname $::env(SDC_FILE)]
}
source /opt/signoff/sdc.tcl

# CLOCKS
set core_clk_period 937.5
set cfg_clk_period 1875.0
set cfg_clk_setup_uncertainty 56.0
source [file join $constraints clocks.sdc]

# MODE
# Functional mode holds the scan enable low, and with it the test pin of every clock gate.
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY AND VARIATION
source [file join $constraints boundary.sdc]
source [file join $constraints derates.sdc]

# INTERFACES
source [file join $constraints rows.sdc]
source [file join $constraints results.sdc]
source [file join $constraints csr.sdc]
source [file join $constraints scan.sdc]
source [file join $constraints resets.sdc]
