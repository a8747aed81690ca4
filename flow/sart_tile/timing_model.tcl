set corner $::env(VIEW_CORNER)

read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_sdc [file join [file dirname [info script]] views.sdc]

# PARASITICS
# A placed tile is timed on wires estimated from its placement. A routed one needs its extracted SPEF.
source $::env(PLATFORM_DIR)/setRC.tcl
regexp {^(\d+)_} [file tail $::env(VIEW_DB)] -> stage
if {$::env(VIEW_SPEF) ne "" && [file exists $::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} elseif {$stage < 5} {
  estimate_parasitics -placement
} else {
  error "$::env(VIEW_DB) is routed and its SPEF $::env(VIEW_SPEF) is missing"
}

# CLOCK
# From the tree on, the model carries the tile's insertion delay.
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# MODEL
write_timing_model -library_name sart_tile_$corner -cell_name sart_tile \
  $::env(VIEW_DIR)/sart_tile_$corner.lib

# INPUT CHECKS UNDER OCV
# write_timing_model sets the derates aside, and the top's derates reach the model's delay arcs but
# not its setup and hold checks, so the model alone would time the tile's inputs without OCV on the
# tile's own clock tree and input paths. In r16 that read the inputs up to 25 ps better in setup and
# 41 ps better in hold than the tile's own sign-off. Each input is timed again here with sign-off's
# derates, from an input delay of 0, and each check keeps the larger of the two figures.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set memories [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64}]
if {[llength $memories] > 0} {
  set_timing_derate -early -cell_delay 0.90 $memories
  set_timing_derate -late -cell_delay 1.10 $memories
}
set view $::env(VIEW_DIR)/sart_tile_$corner.lib
set clock [get_clocks clk]
set period [get_property $clock period]
set inputs [all_inputs -no_clocks]
set_input_delay -clock $clock 0 $inputs
set margins [dict create]
foreach port $inputs {
  foreach edge {rise fall} {
    set setup_slack [get_property $port slack_max_$edge]
    set hold_slack [get_property $port slack_min_$edge]
    if {[string is double -strict $setup_slack] && abs($setup_slack) < 1e20} {
      dict set margins "[get_name $port] clk setup_rising $edge" [expr {$period - $setup_slack}]
    }
    if {[string is double -strict $hold_slack] && abs($hold_slack) < 1e20} {
      dict set margins "[get_name $port] clk hold_rising $edge" [expr {-$hold_slack}]
    }
  }
}

source [file join [file dirname [info script]] .. raise_checks.tcl]
lassign [raise_input_checks $view $margins] raised largest largest_at
utl::info FLW 972 "$raised input checks of sart_tile_$corner raised for OCV, by up to [format %.2f $largest] ps ($largest_at)."

# PORT REGISTER INSERTION
# The top aims each tile's clock pin so that the tile's port registers, and not its latest register,
# arrive with the top registers they exchange data with. The figure is their mean clock latency at
# this corner, beside the model, and 0 before the tree. It is taken after the model is written,
# because a timing update before write_timing_model leaves the outputs' 5 fF in the clock-to-output
# arcs.
set port_insertion 0.0
if {$stage >= 4} {
  source [file join [file dirname [info script]] .. clock_arrival.tcl]
  sta::worst_slack_cmd max
  set data_inputs {}
  foreach port [get_ports * -filter "direction == input"] {
    if {![regexp {^(clk|scan_.*|test_mode)$} [get_full_name $port]]} {
      lappend data_inputs $port
    }
  }
  set cells [concat \
    [get_fanout -from $data_inputs -endpoints_only -only_cells] \
    [get_fanin -to [get_ports * -filter "direction == output"] -startpoints_only -only_cells]]
  set port_clock_pins {}
  foreach cell [lsort -unique $cells] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin ne "" && [string match SDFH* [get_property $cell ref_name]]} {
      lappend port_clock_pins $pin
    }
  }
  set port_insertion [mean_arrival $port_clock_pins]
  utl::info FLW 971 [format "%d port registers of sart_tile at corner %s: mean clock latency %.1f ps." \
    [llength $port_clock_pins] $corner [expr {$port_insertion * 1e12}]]
}
set channel [open $::env(VIEW_DIR)/sart_tile_$corner.insertion w]
puts $channel [format %.1f [expr {$port_insertion * 1e12}]]
close $channel

# INPUT TRANSITION
# write_timing_model gives each input one scalar setup and hold figure, taken at the ideal transition
# of views.sdc, and no transition limit, so the top's repair leaves the tile's inputs unbounded. In run
# r15 the top drove them with up to 590 ps on data and 2.3 ns on scan inputs, and flat timing read
# 47 ps of setup lost inside a tile where 236 ps arrived. Each input of the model is given the limit
# below, which the top's repair and sign-off then hold it to.
set input_transition_ps 80
set view $::env(VIEW_DIR)/sart_tile_$corner.lib
set channel [open $view]
set text [read $channel]
close $channel
set limited [regsub -all {(\n(\s*)direction : input;\n)} $text \
  "\\1\\2max_transition : $input_transition_ps;\n" text]
if {$limited == 0} {
  error "no input pin found in $view"
}
set channel [open $view w]
puts -nonewline $channel $text
close $channel
utl::info FLW 970 "$limited inputs of sart_tile_$corner limited to a transition of $input_transition_ps ps."
