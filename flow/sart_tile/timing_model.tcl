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

# PORT REGISTER INSERTION
# The top aims each tile's clock pin so that the tile's port registers, and not its latest register,
# arrive with the top registers they exchange data with. The figure is their mean clock latency at
# this corner, beside the model.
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
  set channel [open $::env(VIEW_DIR)/sart_tile_$corner.insertion w]
  puts $channel [format %.1f [expr {$port_insertion * 1e12}]]
  close $channel
  utl::info FLW 971 [format "%d port registers of sart_tile at corner %s: mean clock latency %.1f ps." \
    [llength $port_clock_pins] $corner [expr {$port_insertion * 1e12}]]
}

# MODEL
write_timing_model -library_name sart_tile_$corner -cell_name sart_tile \
  $::env(VIEW_DIR)/sart_tile_$corner.lib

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
