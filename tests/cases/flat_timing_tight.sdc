source constraints/sart.func.sdc

# clk loses 300 ps more to setup uncertainty, which no design closed at 909 ps has to spare on its
# worst path.
set_clock_uncertainty -setup 327 [get_clocks clk]
