# ROW STREAM
set rows_inputs [get_ports {rows_tdata[*] rows_tkeep[*] rows_tlast rows_tvalid}]
set rows_outputs [get_ports rows_tready]
set outside [at_mean_arrival core_clk]

set_input_delay {*}$outside -max 375.0 $rows_inputs
set_input_delay {*}$outside -min 0.0 $rows_inputs
set_output_delay {*}$outside -max 375.0 $rows_outputs
set_output_delay {*}$outside -min 0.0 $rows_outputs
