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
