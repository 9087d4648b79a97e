set constraints [file dirname [info script]]
source /opt/signoff/sdc.tcl

# CLOCKS
set core_clk_period 10000.0
set cfg_clk_period 10000.0
set cfg_clk_setup_uncertainty 28.0
source [file join $constraints clocks.sdc]

# MODE
# Shift holds the scan enable high, and the tester keeps both resets inactive while it shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports cfg_rst_n]

# BOUNDARY AND VARIATION
source [file join $constraints boundary.sdc]
source [file join $constraints derates.sdc]

# INTERFACES
# The neighbours shift on the same clocks, so the outside delays stay those of the functional mode.
source [file join $constraints rows.sdc]
source [file join $constraints results.sdc]
source [file join $constraints csr.sdc]
source [file join $constraints scan.sdc]
