set clk_period 909
set pclk_period 10000

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# MODE
# The flow sets SART_SCAN_FREE and leaves scan_en and test_mode free, so that shift paths get hold
# repair and both nets get buffers, which a constant net does not.
if {![info exists ::env(SART_SCAN_FREE)]} {
  # Functional mode: scan shift and test mode are off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # scan_en changes only in shift, at 100 MHz, whose mode times its setup. Its hold paths stay in
  # for repair.
  set_false_path -setup -from [get_ports scan_en]

  # test_mode is held in both modes and only hands the resets to their pins, so its paths through the
  # reset gates are never timed.
  set_false_path -from [get_ports test_mode]
}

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

# ASYNCHRONOUS RESETS
# rst_n and presetn change at any time and reach only the first stage of their reset synchronizers,
# so each is bounded to one period of its own clock, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_max_delay -ignore_clock_latency -from [get_ports presetn] $pclk_period
set_false_path -hold -from [get_ports {rst_n presetn}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# ingest stream, west edge
set_input_delay {*}$outside -max 590 [get_ports {ingest_valid ingest_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ingest_valid ingest_data[*]}]
set_output_delay {*}$outside -max 590 [get_ports ingest_ready]
set_output_delay {*}$outside -min 0 [get_ports ingest_ready]

# image output, east edge
set_input_delay {*}$outside -max 410 [get_ports image_ready]
set_input_delay {*}$outside -min 0 [get_ports image_ready]
set_output_delay {*}$outside -max 410 [get_ports {image_valid image_data[*] image_last}]
set_output_delay {*}$outside -min 0 [get_ports {image_valid image_data[*] image_last}]

# done pulse, east edge
set_output_delay {*}$outside -max 455 [get_ports done]
set_output_delay {*}$outside -min 0 [get_ports done]

# APB, west edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN PORTS
# Chains 0 to 35 shift on clk and chain 36 on pclk. In this mode the scan ports carry nothing, so a
# quarter of each period is left outside, enough to hold them to a bound.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_in [get_ports [concat $clk_scan_in scan_en test_mode]]
set clk_scan_out [get_ports $clk_scan_out]

set_input_delay {*}$outside -max [expr {$clk_period / 4}] $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max [expr {$clk_period / 4}] $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set_input_delay {*}$apb_outside -max [expr {$pclk_period / 4}] [get_ports {scan_in[36]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$apb_outside -max [expr {$pclk_period / 4}] [get_ports {scan_out[36]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[36]}]

# With scan_en at 0 every scan flop takes D, so nothing from scan_in reaches a register and scan_out
# carries no data in this mode. The floorplan checks trace every chain, so scan_in reaches only SI pins
# and scan_out only a chain's last flop through its gate with scan_en. Their setup paths are false
# here, and shift times them at 10 ns. Hold stays checked. With scan_en held at 0 the gates tie every
# scan_out low, so only the flow, which leaves scan_en free, has paths to them.
set_false_path -setup -from [get_ports {scan_in[*]}]
if {[info exists ::env(SART_SCAN_FREE)]} {
  set_false_path -setup -to [get_ports {scan_out[*]}]
}
