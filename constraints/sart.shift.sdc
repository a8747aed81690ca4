set clk_period 10000
set pclk_period 10000

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# MODE
# Scan shift: the tester holds test_mode high. scan_en is left free, so that this mode also times
# its change between shift and capture at the tester's clock, into every scan flop and clock gate.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive while it shifts.
set_case_analysis 1 [get_ports {rst_n presetn}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their arcs carry 10 % each way. The SRAMs sit inside the tiles,
# so their cells are loaded only where the tile netlist is timed flat with the top.
set memories [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64}]
if {[llength $memories] > 0} {
  set_timing_derate -early -cell_delay 0.90 $memories
  set_timing_derate -late -cell_delay 1.10 $memories
}

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Every crossing goes through a two-flop synchronizer or is qualified
# by a synchronized handshake, so its data needs only to settle within one clk period, and hold between
# unrelated clocks means nothing.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# PORT BUDGETS
# The functional ports are held by the tester and get half of the shift period on each side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

set clk_inputs [get_ports {ingest_valid ingest_data[*] image_ready}]
set clk_outputs [get_ports {ingest_ready image_valid image_data[*] image_last done}]
set_input_delay {*}$outside -max [expr {$clk_period / 2}] $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max [expr {$clk_period / 2}] $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max [expr {$pclk_period / 2}] $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max [expr {$pclk_period / 2}] $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN PORTS
# Chains 0 to 35 shift on clk and chain 36 on pclk, each with half of its clock's period outside.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_in [get_ports [concat $clk_scan_in test_mode]]
set clk_scan_out [get_ports $clk_scan_out]

set_input_delay {*}$outside -max [expr {$clk_period / 2}] $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in

# The tester changes scan_en at the start of its cycle. scan_en reaches every scan_out port through
# its AND gate in the same cycle, so it keeps 2 ns outside and leaves the rest to that path.
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max [expr {$clk_period / 2}] $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set_input_delay {*}$apb_outside -max [expr {$pclk_period / 2}] [get_ports {scan_in[36]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$apb_outside -max [expr {$pclk_period / 2}] [get_ports {scan_out[36]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[36]}]
