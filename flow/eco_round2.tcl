source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

# SECOND ROUND
# The first round routes every net again after its repair, with a new global route, so it repairs on
# global-route parasitics and never sees the routed result. On r19's top sign-off then read setup
# -12.2 ps at SS (the image reset into a clock gate enable), hold -11.6 ps at FF (recip_valid into its
# copy, whose capture leaf moved with the reroute) and 10 pins over the slew limit (the long nets into
# the east column's reciprocal copies and two tile inputs), where the first round's session had left
# setup at +8.1 ps and no slew miss. This round repairs on the first round's extracted parasitics
# (ECO_SPEF), on which its session read r19's database within 0.6 ps of sign-off.
# The parasitics, the port budgets' reference registers and the state report are the first round's.
source [file join [file dirname [info script]] eco_common.tcl]
report_state "Routed after the first round"

# TILE OUTPUT MARGIN
# The tile's timing model reads its clock-to-output arcs shorter than flat timing at SS: in r19's
# boundary correlation (both final netlists with their SPEF against the views) every one of the 20
# worst tile-to-top setup paths was 9.6 to 13.3 ps better through the model, on arcs of about 389 ps
# (3.4 %), and four east-column sums that sign-off passes missed by up to 9.4 ps in flat timing. For
# this round's repair the tiles' late cell derate is raised from the SDC's 1.05 to 1.09, which adds
# about 15 ps to such an arc, so the top's side of those paths is repaired to hold the correlation's
# difference as well as the setup margin. The early derate stays: tile-to-top hold read at least 11 ps
# in flat timing. The SDC's derate is restored before the database is written, so this is a margin of
# the repair only.
set tile_cells [get_cells -filter "ref_name == sart_tile" *]
if {[llength $tile_cells] != 8} {
  utl::error FLW 992 "[llength $tile_cells] sart_tile instances found, 8 expected."
}
set tile_late_derate 1.09
set_timing_derate -late -cell_delay $tile_late_derate $tile_cells
report_state "With the tile output margin"

# CELLS BEFORE REPAIR
set block [ord::get_db_block]
set before [cell_snapshot $block]

# REPAIR
# The slew margin is 10 % here, against 35 % in the first round, because these parasitics are
# extracted and every net is routed again on its own guides (below).
source $::env(PLATFORM_DIR)/fastroute.tcl
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -repair_tns 100 -verbose
report_state "After repair"

# TILE INPUT SLEW
# The tile model limits its inputs to 80 ps (flow/sart_tile/timing_model.tcl). On r19,
# u_tile[3]/res_group[1] and u_tile[7]/res_group[1] read 87.6 and 90.1 ps: both hang on one BUFx2
# (wire14925) at the end of a 242 ps wire across the spine, and the resizer's slew repair left it.
# The driver of each tile input above the limit less the slew margin is raised a size at a time
# within its own kind and threshold voltage, while its input slew stays under 320 ps less the margin.
set tile_input_limit 80.0
set tile_input_target [expr {$tile_input_limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set cell_input_target [expr {320.0 * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set drive_steps [dict create BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24} INV {1 2 3 4 5 6 8 11 13}]
set raised_drivers 0
set left_slow {}
foreach pin [get_pins -of_objects $tile_cells -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] eq "clk" || [get_property $pin slew_max] <= $tile_input_target} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {![regexp {^(BUF|INV)x(\w+?)_ASAP7_75t_(\w+)$} $master -> kind size vt]} {
    lappend left_slow "[get_full_name $pin] ([get_full_name $cell] $master)"
    continue
  }
  set steps [dict get $drive_steps $kind]
  set start [lsearch -exact $steps $size]
  if {$start < 0} {
    lappend left_slow "[get_full_name $pin] ([get_full_name $cell] $master)"
    continue
  }
  foreach step [lrange $steps [expr {$start + 1}] end] {
    set candidate ${kind}x${step}_ASAP7_75t_$vt
    if {[get_lib_cells -quiet */$candidate] eq ""} {
      continue
    }
    set previous [get_property $cell ref_name]
    replace_cell $cell $candidate
    set input [get_pins -of_objects $cell -filter "direction == input"]
    if {[get_property $input slew_max] > $cell_input_target} {
      replace_cell $cell $previous
      break
    }
    incr raised_drivers
    if {[get_property $pin slew_max] <= $tile_input_target} {
      break
    }
  }
  utl::info FLW 993 [format "Tile input %s: driver %s from %s to %s, %.1f ps." [get_full_name $pin] \
    [get_full_name $cell] $master [get_property $cell ref_name] [get_property $pin slew_max]]
  if {[get_property $pin slew_max] > $tile_input_target} {
    lappend left_slow [get_full_name $pin]
  }
}
utl::info FLW 994 "$raised_drivers size steps on the drivers of tile inputs; [llength $left_slow] inputs still above [format %.0f $tile_input_target] ps: $left_slow"

set_timing_derate -late -cell_delay 1.05 $tile_cells
report_state "After tile input slew, SDC derates"

# PLACEMENT
# Only new and resized cells move: every other cell is locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![cell_changed $before $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
# Rerouting only the touched nets and their neighbours left 3,976 route violations between new and
# kept wires on r19. Here every wire goes, clock nets included, and every net is routed again in
# detail on the guides of the first round's global route, which the database keeps; only the nets
# that the repair made or changed get new guides from the incremental global route. A net routed on
# its old guides keeps its layers and most of its tracks.
set changed_cells 0
foreach inst [$block getInsts] {
  incr changed_cells [cell_changed $before $inst]
}
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -end_incremental
set unguided {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  utl::error FLW 990 "[llength $unguided] nets of two pins or more have no route guide: [lrange $unguided 0 9]"
}
utl::info FLW 979 "$changed_cells cells new, resized or moved; $rerouted nets routed again on their guides."

# A pin left without an access point stops the router, and the error that it raises does not name the
# pin. The router's output therefore goes to a file of its own, which is copied into this log after
# each attempt. The nets of the named cell lose their wires, and the route starts again, at most three
# times.
set route_log $::env(LOG_DIR)/6_0_eco_route.log
for {set attempt 0} {1} {incr attempt} {
  utl::redirectFileBegin $route_log
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1} message]
  utl::redirectFileEnd
  set channel [open $route_log]
  set route_text [read $channel]
  close $channel
  puts -nonewline $route_text
  if {!$failed} {
    break
  }
  if {$attempt >= 3 || ![regexp {Pin (\S+)/\w+ does not have access point} $route_text -> cell_name]} {
    error $message
  }
  set cell [$block findInst $cell_name]
  if {$cell eq "NULL"} {
    error $message
  }
  set nets 0
  foreach term [$cell getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  }
  utl::warn FLW 991 "Detailed route stopped on $cell_name without pin access; its $nets nets routed again."
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

source [file join [file dirname [info script]] eco_net_names.tcl]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
