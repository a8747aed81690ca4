set corner $::env(VIEW_CORNER)

read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_sdc [file join [file dirname [info script]] views.sdc]

# CLOCK PIN TRANSITION
# Written at an ideal clock edge, the model left out what the top's slower edge adds to the tile's
# insertion: r19's routed top drove the eight tile clock pins with 45.7 to 56.0 ps at SS and 36.5 to
# 49.0 ps at FF, and the tile read 12.3 ps more insertion at SS with 55 ps than with an ideal edge.
# The boundary correlation read the tile-to-top setup paths 9.6 to 13.3 ps better through the model
# than flat. Each view takes the edge that makes it pessimistic for the check that its corner decides:
# the slowest edge at SS (setup), the fastest at FF (hold), and their middle at TT. The integration
# note gives these figures as the window that the top's clock pins must stay in.
set clock_pin_transition [dict create slow 56.0 fast 36.5 typical 46.0]
set_input_transition [dict get $clock_pin_transition $corner] [get_ports clk]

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

# CLOCK-TO-OUTPUT AT FF
# write_timing_model gives each output one arc, from the latest path. Hold at the top wants the
# earliest: in the tile at FF the earliest path to psum[71] arrived 12.5 ps before the latest (rise
# and fall edges of the clock tree and the register), and the boundary correlation read tile-to-top
# hold up to 8.1 ps better through the model than flat (run r19). The fast view, which decides hold,
# therefore takes each output's arc tables moved by the difference between its earliest and latest
# arrival at this load, edge by edge. Setup at FF then reads up to that much too well through the
# fast view; setup is decided at SS.
if {$corner eq "fast" && $stage >= 4} {
  set shifts [dict create]
  set_output_delay -clock clk 0 [all_outputs]
  set period [get_property [get_clocks clk] period]
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set latest [get_property $port slack_max_$edge]
      set earliest [get_property $port slack_min_$edge]
      if {[string is double -strict $latest] && [string is double -strict $earliest]
          && abs($latest) < 1e20 && abs($earliest) < 1e20} {
        dict set shifts [get_name $port] $edge [expr {$earliest - ($period - $latest)}]
      }
    }
  }
  set view $::env(VIEW_DIR)/sart_tile_$corner.lib
  set channel [open $view]
  set lines [split [read $channel] \n]
  close $channel
  set pin ""
  set output 0
  set table ""
  set shifted 0
  set largest 0.0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set output 0
      set table ""
    } elseif {[regexp {^\s*direction : output;} $line]} {
      set output 1
    } elseif {$output && [regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table ""
    } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head values tail]} {
      if {![dict exists $shifts $pin $table]} {
        error "no earliest arrival at $pin for its cell_$table arc"
      }
      set shift [dict get $shifts $pin $table]
      set moved [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}]
      lset lines $index "$head[join $moved ,]$tail"
      incr shifted
      set largest [expr {min($largest, $shift)}]
      set table ""
    }
  }
  if {$shifted == 0} {
    error "no clock-to-output arc found in $view"
  }
  set channel [open $view w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  unset_output_delay -clock clk [all_outputs]
  utl::info FLW 995 [format "%d clock-to-output tables of sart_tile_%s moved to the earliest path, by up to %.1f ps." \
    $shifted $corner [expr {-$largest}]]
}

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
# Hold is timed at the ideal input edge, where data arrives earliest, and setup at the inputs'
# transition limit (INPUT TRANSITION, below), where it arrives latest: each check is a scalar, and
# the top's inputs on r19's 20 worst boundary paths each way came with 30.6 to 90.1 ps at SS and
# 6.0 to 24.2 ps at FF. With the ideal edge for both and the clock pin's edge above, the correlation
# read top-to-tile setup up to 28.3 ps better than flat.
set input_transition_ps 80
set margins [dict create]
foreach port $inputs {
  foreach edge {rise fall} {
    set hold_slack [get_property $port slack_min_$edge]
    if {[string is double -strict $hold_slack] && abs($hold_slack) < 1e20} {
      dict set margins "[get_name $port] clk hold_rising $edge" [expr {-$hold_slack}]
    }
  }
}
set_input_transition $input_transition_ps $inputs
foreach port $inputs {
  foreach edge {rise fall} {
    set setup_slack [get_property $port slack_max_$edge]
    if {[string is double -strict $setup_slack] && abs($setup_slack) < 1e20} {
      dict set margins "[get_name $port] clk setup_rising $edge" [expr {$period - $setup_slack}]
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
# write_timing_model gives each input one scalar setup and hold figure and no transition limit, so the top's repair leaves the tile's inputs unbounded. In run
# r15 the top drove them with up to 590 ps on data and 2.3 ns on scan inputs, and flat timing read
# 47 ps of setup lost inside a tile where 236 ps arrived. Each input of the model is given the limit
# input_transition_ps (set above, where the setup checks are timed at it), which the top's repair and
# sign-off then hold it to.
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
