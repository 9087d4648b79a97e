# REGISTER PORT
set csr_inputs [get_ports {csr_awaddr[*] csr_awvalid csr_wdata[*] csr_wstrb[*] csr_wvalid csr_bready csr_araddr[*] csr_arvalid csr_rready}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bresp[*] csr_bvalid csr_arready csr_rdata[*] csr_rresp[*] csr_rvalid}]
set outside [at_mean_arrival cfg_clk]

set_input_delay {*}$outside -max 940.0 $csr_inputs
set_input_delay {*}$outside -min 0.0 $csr_inputs
set_output_delay {*}$outside -max 940.0 $csr_outputs
set_output_delay {*}$outside -min 0.0 $csr_outputs
