# RESULT STREAM
set results_inputs [get_ports results_tready]
set results_outputs [get_ports {results_tdata[*] results_tlast results_tvalid}]
set outside [at_mean_arrival core_clk]

set_input_delay {*}$outside -max 420.0 $results_inputs
set_input_delay {*}$outside -min 0.0 $results_inputs
set_output_delay {*}$outside -max 420.0 $results_outputs
set_output_delay {*}$outside -min 0.0 $results_outputs
