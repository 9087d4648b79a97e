# SCAN PORTS
# The scan pins take 40% of the clock period outside, in every mode. The modes hold scan_en by case
# analysis, and its delay serves the flow, which leaves it free.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set scan_budget [expr {0.4 * $core_clk_period}]
set outside [at_mean_arrival core_clk]

set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
