source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

# THIRD ROUND
# On r21's top, sign-off read place10428/A at 320.8 ps against the 320 ps limit after the second
# round, whose repair had read no pin above 288 ps on the first round's parasitics before its detailed
# route moved that 137 um net. This round reads the second round's own extraction and gives the
# driver of each pin above the limit less the slew margin the next faster threshold voltage of the
# same cell. A swap keeps the cell's footprint and pins, so no cell moves and no wire changes.
source [file join [file dirname [info script]] eco_common.tcl]
report_state "Routed after the second round"

set block [ord::get_db_block]
set before [cell_snapshot $block]
set hold_before [sta::worst_slack_cmd min]

# THRESHOLD VOLTAGE SWAPS
set slew_limit 320.0
set slew_target [expr {$slew_limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set faster [dict create R L L SL]
set swaps 0
set swapped [dict create]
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
    if {[dict exists $swapped [get_full_name $driver_cell]]} {
      continue
    }
    set master [get_property $driver_cell ref_name]
    dict set swapped [get_full_name $driver_cell] $master
    replace_cell $driver_cell ${base}_ASAP7_75t_[dict get $faster $vt]
    incr swaps
    utl::info FLW 996 [format "Slew at %s: driver %s from %s to %s, %.1f ps." [get_full_name $pin] \
      [get_full_name $driver_cell] $master [get_property $driver_cell ref_name] \
      [get_property $pin slew_max]]
    if {[get_property $pin slew_max] > $slew_target} {
      lappend left_slow [get_full_name $pin]
    }
  }
}
if {$swaps > 100} {
  utl::error FLW 973 "$swaps threshold voltage swaps: the second round left more than a few pins near the slew limit."
}
utl::info FLW 997 "$swaps threshold voltage swaps; [llength $left_slow] pins still above [format %.0f $slew_target] ps: $left_slow"
report_state "After threshold voltage swaps"

# A faster driver moves its paths' hold earlier, so the round must not leave hold worse than it found it.
if {[sta::worst_slack_cmd min] < min($hold_before, $::env(ECO_HOLD_MARGIN) * 1e-12)} {
  utl::error FLW 998 [format "Hold fell from %.1f to %.1f ps with the swaps." [expr {$hold_before * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]
      && [lindex [dict get $before [$inst getName]] 0] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 999 "$moved cells moved in a round that swaps masters only."
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
