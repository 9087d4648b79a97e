# CLOCKS
# Both clocks come from one chip source with rising edges aligned at the ports, so they are timed together.
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 28.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]
set_clock_uncertainty -setup $cfg_clk_setup_uncertainty [get_clocks cfg_clk]
set_clock_uncertainty -hold 8.0 [get_clocks cfg_clk]
