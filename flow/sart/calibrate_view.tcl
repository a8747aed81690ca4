source [file join [file dirname [info script]] .. view_ports.tcl]
set view $::env(VIEW_LIB)
set hold_view $::env(VIEW_HOLD_LIB)
set cell_name $::env(VIEW_CELL)
set margins [dict create setup $::env(SETUP_MARGIN_PS) hold $::env(HOLD_MARGIN_PS)]

# VIEW AT THE PORTS
# write_timing_model gives each output one clock-to-output arc, the latest path, so a caller's hold
# check at an output reads up to 194 ps better than the block's own (r17, image_data at SS). Each port
# is timed here through the model and through the routed block under the same SDC. Where the model
# reads better, its arcs and checks at that port are moved by the difference and a margin: the setup
# view takes the later outputs, the hold view the earlier ones, and both take the raised input checks.
# The block is timed on the flow's extraction. On r17's top, sign-off's own extraction read hold at the
# image outputs up to 10.2 ps worse than that, so hold is given 12 ps of margin and setup 2 ps.
foreach library $::env(DESIGN_LIBS) {
  read_liberty $library
}
read_liberty $view
link_view_wrapper [library_name $view] $cell_name $::env(WORK_DIR)
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set view_slacks [port_slacks $::env(PORTS)]

# BLOCK AT THE PORTS
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::clock_arrival::referenced {}
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block_slacks [port_slacks $::env(PORTS)]

set references [dict create]
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  dict set references $clock $label
}
set arrival [reference_arrivals $references]
dict for {clock label} $references {
  puts [format "reference %s %s: early %.2f ps, late %.2f ps" $clock $label \
    [dict get $arrival "$clock early"] [dict get $arrival "$clock late"]]
}

# MOVES
# By port: the later output arc and raised setup check for setup, the earlier arc and raised hold
# check for hold, in ps.
set moves [dict create]
set unmatched 0
dict for {key view_entry} $view_slacks {
  lassign $key port check
  set block_entry [dict get $block_slacks $key]
  if {$view_entry eq "" || $block_entry eq ""} {
    if {$view_entry ne $block_entry} {
      puts "unmatched $port $check: [expr {$view_entry eq "" ? "the block" : "the view"}] alone times a path"
      incr unmatched
    }
    continue
  }
  lassign $view_entry input clock slack
  set moved [moved_slack $input $check $clock $slack $arrival]
  set difference [expr {$moved - [lindex $block_entry 2] + [dict get $margins $check]}]
  if {$difference > 0} {
    dict set moves $port $check $difference
  }
}
if {$unmatched > 0} {
  error "$unmatched port checks are timed in only one of the view and the block"
}

# LIBERTY
proc moved_view {text moves side} {
  set lines [split $text \n]
  set pin ""
  set direction ""
  set check ""
  set table ""
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set check ""
      set table ""
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> check]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)} $line -> table]} {
    } elseif {[regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head values tail] && [dict exists $moves $pin]} {
      set shift 0.0
      if {$direction eq "output" && $table in {cell_rise cell_fall}} {
        if {$side eq "setup" && [dict exists $moves $pin setup]} {
          set shift [dict get $moves $pin setup]
        } elseif {$side eq "hold" && [dict exists $moves $pin hold]} {
          set shift [expr {-[dict get $moves $pin hold]}]
        }
      } elseif {$direction eq "input" && $table in {rise_constraint fall_constraint}} {
        if {[string match setup_* $check] && [dict exists $moves $pin setup]} {
          set shift [dict get $moves $pin setup]
        } elseif {[string match hold_* $check] && [dict exists $moves $pin hold]} {
          set shift [dict get $moves $pin hold]
        }
      }
      if {$shift != 0.0} {
        set numbers [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}]
        lset lines $index "$head[join $numbers ,]$tail"
      }
    }
  }
  return [join $lines \n]
}

set channel [open $view]
set text [read $channel]
close $channel
set library [library_name $view]
set setup_text [moved_view $text $moves setup]
set hold_text [moved_view $text $moves hold]
regsub {library\s*\(\s*"?[^")\s]+"?\s*\)} $hold_text "library (${library}_hold)" hold_text
set channel [open $view w]
puts -nonewline $channel $setup_text
close $channel
set channel [open $hold_view w]
puts -nonewline $channel $hold_text
close $channel

foreach check {setup hold} {
  set count 0
  set largest 0.0
  set largest_at ""
  dict for {port entry} $moves {
    if {[dict exists $entry $check]} {
      incr count
      if {[dict get $entry $check] > $largest} {
        set largest [dict get $entry $check]
        set largest_at $port
      }
    }
  }
  puts [format "calibrate_view: %s moved at %d ports of %s, by up to %.2f ps (%s), margin %s ps" \
    $check $count $library $largest $largest_at [dict get $margins $check]]
}
