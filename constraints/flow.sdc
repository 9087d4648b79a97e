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

# BOUNDARY AND VARIATION
source [file join $constraints boundary.sdc]
source [file join $constraints derates.sdc]

# INTERFACES
# Unlike func.sdc, the scan enable stays free here and is timed as a scan input, so that one pass
# repairs the functional and the shift paths.
source [file join $constraints rows.sdc]
source [file join $constraints results.sdc]
source [file join $constraints csr.sdc]
source [file join $constraints scan.sdc]
source [file join $constraints resets.sdc]
