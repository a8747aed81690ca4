source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

# SECOND ROUND
# The first round routes every signal net again after its repair, so it repairs on global-route
# parasitics and never sees the routed result. On r19's top sign-off then read setup -12.2 ps at SS
# (the image reset into a clock gate enable), hold -11.6 ps at FF (recip_valid into its copy, whose
# leaf split buffer moved with the reroute) and 10 pins over the slew limit (the long nets into the
# east column's reciprocal copies), where the first round's session had left setup at +8.1 ps and no
# slew miss. This round repairs on the first round's extracted parasitics and routes only the nets
# that it touches, so what it reads is what sign-off reads, apart from those nets.
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1

# The port budgets count from the same reference registers as in the first round: its procedure is
# taken from flow/eco.tcl, so that both rounds read the ports alike.
set first_round [read [open [file join [file dirname [info script]] eco.tcl]]]
if {![regexp {\nproc eco_reference \{clock\} \{\n.*?\n\}\n} $first_round reference_proc]} {
  utl::error FLW 978 "flow/eco.tcl has no procedure eco_reference."
}
eval $reference_proc
set sdc_text [read [open $::env(SART_SDC)]]
if {[regsub -all {\[at_mean_arrival (\w+)\]} $sdc_text {[eco_reference \1]} sdc_text] == 0} {
  utl::error FLW 967 "$::env(SART_SDC) takes no reference register from at_mean_arrival."
}
set eco_sdc $::env(RESULTS_DIR)/6_0_eco_constraints.sdc
set channel [open $eco_sdc w]
puts -nonewline $channel $sdc_text
close $channel
source $eco_sdc
set_propagated_clock [all_clocks]

proc report_state {label} {
  utl::info FLW 960 [format "%s: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance violations." $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_state "Routed after the first round"

# CELLS BEFORE REPAIR
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# The slew margin is 10 % here, against 35 % in the first round, because these parasitics are
# extracted: only the nets that this round routes again can move.
source $::env(PLATFORM_DIR)/fastroute.tcl
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -repair_tns 100 -verbose
report_state "After repair"
detailed_placement
check_placement -verbose

# REROUTE OF THE TOUCHED NETS
# Every net on a new, resized or moved cell loses its wire and is routed again from the incremental
# global route's guides. The other wires stay, and the detailed router keeps them.
proc touch_nets {inst} {
  upvar #0 touched touched
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

set touched [dict create]
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend changed_cells $inst
    touch_nets $inst
  }
}
set own_nets [dict size $touched]

# NEIGHBOURS
# With only those wires gone, the first trial on r19 stopped after eight minutes of detailed routing
# with DRT-1231 on a scan enable pin of an untouched register beside the new cells: its kept wire no
# longer met the pin access of the changed row. The signal nets of every standard cell within 2 um of
# a changed cell are routed again too. Clock nets keep their wires unless a cell on them changed,
# since a rerouted clock leaf moves its registers' arrival.
set micron [$block getDbUnitsPerMicron]
set halo [expr {2 * $micron}]
set bin [expr {20 * $micron}]
set bloated [dict create]
foreach inst $changed_cells {
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
    [expr {[$box yMax] + $halo}]]
  lassign $area x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend bloated $bx,$by $area
    }
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set key [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]
  if {![dict exists $bloated $key]} {
    continue
  }
  foreach area [dict get $bloated $key] {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
          dict set touched [$net getName] $net
        }
      }
      incr neighbours
      break
    }
  }
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 979 [format "%d cells new, resized or moved, %d cells beside them; %d nets routed again, %d of them on the changed cells." \
  [llength $changed_cells] $neighbours [dict size $touched] $own_nets]
global_route -end_incremental
set unguided 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  utl::error FLW 990 "$unguided touched nets have no route guide after the incremental global route."
}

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
  set touched [dict create]
  touch_nets $cell
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::warn FLW 991 "Detailed route stopped on $cell_name without pin access; its [dict size $touched] nets routed again."
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_state "After reroute, global-route parasitics"

source [file join [file dirname [info script]] eco_net_names.tcl]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
