# CORE RESET
# core_rst_n is asynchronous. It reaches the clear of the first reset_sync stage and the set of the
# second, whose release is retimed there. Through the second stage's output, which asserts at once, it
# also reaches the first reset flip-flop, the gates of rows_tready and results_tvalid, and the core
# registers that a row or result transfer loads, the query state and RESULTS among them. Every path
# from the port is bounded to one core period, so the flow buffers it, and its hold and removal are
# not checked.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_max_delay 937.5 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# REGISTER RESET
# cfg_rst_n likewise reaches the set and clear pins of its own reset_sync and, through the second
# stage's output, the first reset flip-flop, the gates of the five ready and valid outputs, and the
# address, data, response and read registers that a transfer loads. It reaches no register that the
# core samples, since the write is applied from registers and the synchronous reset alone. Every path
# from the port is bounded to one cfg_clk period, with hold and removal not checked.
set_input_delay 0.0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay 1875.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
