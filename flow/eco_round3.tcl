source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

# THIRD ROUND
# On r21's top, sign-off read place10428/A at 320.8 ps against the 320 ps limit after the second
# round, whose repair had read no pin above 288 ps on the first round's parasitics before its detailed
# route moved that 137 um net. This round reads the second round's own extraction and gives the
# driver of each pin above the limit less the slew margin the next faster threshold voltage of the
# same cell, and then paths under the hold margin slower ones (HOLD BY THRESHOLD VOLTAGE, below).
# A swap keeps the cell's footprint and pins, so no cell moves and no wire changes.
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

# HOLD BY THRESHOLD VOLTAGE
# On r22's top this round's session read a scan connection (a tile reset copy's QN straight into
# u_image_out.slot_data[1][20]/SI) at +1.0 ps of hold, and sign-off, on its own extraction of each
# corner, read it at -3.5 ps at FF. The second round's repair had left it under the hold margin. A
# path under the margin here gets the next slower threshold voltage on a cell of its data path, the
# launch register first and the capture register never, until it meets the margin. A swap is undone
# when it leaves a path through the cell under the setup margin, or a pin that the cell drives above
# the slew target. Like the swaps above, it keeps every cell's footprint, place and wires.
set slower [dict create SL L L R]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

proc worst_through {pin delay} {
  set ends [find_timing_paths -through $pin -path_delay $delay]
  if {$ends eq ""} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}

proc worst_to {pin delay} {
  set ends [find_timing_paths -to $pin -path_delay $delay]
  if {$ends eq ""} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}

proc driven_slew {cell} {
  set worst 0.0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
  }
  return $worst
}

set short_ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $hold_margin] {
  lappend short_ends [get_full_name [get_property $path_end endpoint]]
}
set short_ends [lsort -unique $short_ends]
if {[llength $short_ends] > 200} {
  utl::error FLW 933 "[llength $short_ends] endpoints under the hold margin: more than a round of swaps should mend."
}
set hold_swaps 0
set left_short {}
foreach endpoint $short_ends {
  set pin [get_pins $endpoint]
  set capture [get_full_name [get_cells -of_objects $pin]]
  set tried [dict create]
  while {[worst_to $pin min] < $hold_margin} {
    # The data path's cells, launch first: the path lists its pins from the endpoint back, through
    # the launch clock's tree to its source, and the data path begins at the startpoint.
    set path_end [lindex [find_timing_paths -to $pin -path_delay min] 0]
    set start [get_full_name [get_property $path_end startpoint]]
    set cells {}
    set data 0
    foreach path_pin [lreverse [[$path_end path] pins]] {
      if {!$data && [get_full_name $path_pin] ne $start} {
        continue
      }
      set data 1
      set cell [get_cells -quiet -of_objects $path_pin]
      if {$cell eq "" || [get_full_name $cell] eq $capture || [lsearch -exact $cells $cell] >= 0} {
        continue
      }
      lappend cells $cell
    }
    if {!$data} {
      utl::error FLW 937 "The hold path to $endpoint does not pass its startpoint $start."
    }
    set swapped_one 0
    foreach cell $cells {
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[dict exists $tried $name $master]
          || ![regexp {^(\w+)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
        continue
      }
      dict set tried $name $master 1
      set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
      set setup_before [worst_through $output max]
      replace_cell $cell ${base}_ASAP7_75t_[dict get $slower $vt]
      set setup_after [worst_through $output max]
      if {$setup_after < min($setup_margin, $setup_before) || [driven_slew $cell] > $slew_target} {
        replace_cell $cell $master
        continue
      }
      incr hold_swaps
      set swapped_one 1
      utl::info FLW 934 [format "Hold at %s: %s from %s to %s, hold %.1f ps, setup through it %.1f ps." \
        $endpoint $name $master [get_property $cell ref_name] [worst_to $pin min] $setup_after]
      break
    }
    if {!$swapped_one} {
      break
    }
  }
  if {[worst_to $pin min] < $hold_margin} {
    lappend left_short $endpoint
  }
}
utl::info FLW 935 "[llength $short_ends] endpoints under the hold margin, $hold_swaps threshold voltage swaps, [llength $left_short] still under it: $left_short"
report_state "After hold swaps"
if {[sta::worst_slack_cmd min] < $hold_before} {
  utl::error FLW 936 [format "Hold fell from %.1f to %.1f ps with the hold swaps." [expr {$hold_before * 1e12}] \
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
