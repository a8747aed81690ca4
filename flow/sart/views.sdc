# No set_driving_cell: write_timing_model would add the clock port's driver to every arc.
set clk_period 909
set pclk_period 10000

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# DERATES
# The OCV of sart.func.sdc. write_timing_model sets these aside, and timing_model.tcl applies them to
# the input checks afterwards.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
