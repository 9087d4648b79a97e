# CORE RESET
# core_rst_n is asynchronous. It reaches only the clear of the first reset_sync stage and the set of the
# second, whose release is retimed there. Its arrival at both pins is bounded to one core period, so the
# flow buffers it, and its hold and removal are not checked.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_max_delay 937.5 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# REGISTER RESET
# cfg_rst_n likewise, bounded to one cfg_clk period at the set and clear pins of its own reset_sync,
# with hold and removal not checked.
set_input_delay 0.0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay 1875.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
