source constraints/rri_top.func.sdc

# Setup uncertainty of 600 ps leaves 309 ps of the clk period, which no
# register-to-register path in the design meets.
set_clock_uncertainty -setup 600 [get_clocks clk]
