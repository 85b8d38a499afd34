# CLOCK
# A 1 ps period leaves every register path short of time.
create_clock -name clk -period 1 [get_ports clk]

# PORTS
# The input arrives far ahead of the edge, so its register misses hold at both
# corners. The output has no delay, so it is an unconstrained endpoint.
set_input_delay -clock clk -max 0 [get_ports in]
set_input_delay -clock clk -min -500 [get_ports in]

# A port that the layout does not have
set_false_path -from [get_ports no_such_port]
