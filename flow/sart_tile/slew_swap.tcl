source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# SLEW SWAPS
# Sign-off read the scan connection from recip_write_data[12] to the next flop's SI at 321.6 ps
# against the 320 ps limit on r22's tile, which the flow's repair had left under its own margin. The
# driver of each pin above the limit less ECO_SLEW_MARGIN gets the next faster threshold voltage of
# the same cell, which keeps its footprint and pins, so no cell moves and no wire changes.
set slew_limit 320.0
set slew_target [expr {$slew_limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set faster [dict create R L L SL]
set hold_before [sta::worst_slack_cmd min]
set setup_before [sta::worst_slack_cmd max]

set swaps {}
set left_slow {}
foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin slew_max] <= $slew_target} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set driver_cell [get_cells -quiet -of_objects $driver]
    if {[llength $driver_cell] != 1
        || ![regexp {^(\w+)_ASAP7_75t_(R|L)$} [get_property $driver_cell ref_name] -> base vt]} {
      lappend left_slow [get_full_name $pin]
      continue
    }
    if {[lsearch -exact $swaps [get_full_name $driver_cell]] >= 0} {
      continue
    }
    set master [get_property $driver_cell ref_name]
    set slew_was [get_property $pin slew_max]
    replace_cell $driver_cell ${base}_ASAP7_75t_[dict get $faster $vt]
    lappend swaps [get_full_name $driver_cell]
    utl::info FLW 991 [format "Slew at %s: driver %s from %s to %s, %.1f to %.1f ps." [get_full_name $pin] \
      [get_full_name $driver_cell] $master [get_property $driver_cell ref_name] $slew_was \
      [get_property $pin slew_max]]
    if {[get_property $pin slew_max] > $slew_target} {
      lappend left_slow [get_full_name $pin]
    }
  }
}
if {[llength $swaps] > 20} {
  utl::error FLW 992 "[llength $swaps] threshold voltage swaps: the routed tile has more than a few pins near the slew limit."
}
utl::info FLW 993 "[llength $swaps] threshold voltage swaps; [llength $left_slow] pins still above [format %.0f $slew_target] ps: $left_slow"

# A faster driver moves its paths earlier, so the swaps must leave hold and setup no worse.
if {[sta::worst_slack_cmd min] < $hold_before || [sta::worst_slack_cmd max] < $setup_before} {
  utl::error FLW 994 [format "The swaps took hold from %.1f to %.1f ps and setup from %.1f to %.1f ps." \
    [expr {$hold_before * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {$setup_before * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

# RESULTS
# The same files as the final report writes, the DEF and netlist without routing obstructions.
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

set channel [open $::env(RESULTS_DIR)/6_final.swaps w]
foreach name $swaps {
  puts $channel $name
}
close $channel
