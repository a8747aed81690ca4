source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

# PARASITICS AND CONSTRAINTS
source [file join [file dirname [info script]] eco_common.tcl]
report_state "Routed"

# PORT BUFFERS
# Each scan output of the top is driven by its gate with scan_en, and sign-off wants a buffer or pad
# between every switching port and its logic. An output port whose driver is not a buffer gets one
# beside the port.
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  if {[string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    continue
  }
  set port_net [odb::dbNet_create $block eco_port_net_$port_buffers]
  set inst [odb::dbInst_create $block $port_buffer_master eco_port_buffer_$port_buffers]
  $bterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $port_net
  $bterm connect $port_net
  set pin [$bterm getBBox]
  $inst setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}] \
    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
  $inst setPlacementStatus PLACED
  incr port_buffers
}
utl::info FLW 968 "$port_buffers output ports given a buffer."

# PORT BRANCH AIM
# The port branches were aimed on placement parasitics. On the routed r17 top sign-off read the west
# registers 66 ps before the mean at SS, where the limit is 5 % of the period (45.5 ps). Delay stages
# in front of a branch root bring it back towards its aim at SS, as in the tree stage: the west branch
# by its mean 25 ps early, the east one by its latest register 5 ps late. The branch must stay within
# 20 ps after the mean at FF by the same measure. Offsets are taken as sign-off takes them, midway
# between early and late arrival, against the mean of all registers.
set aims [dict create west -25e-12 east 5e-12]
set aim_by [dict create west mean east latest]
set late_limit 20e-12
set delay_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

# Mean and latest offset of a branch's registers from the mean, by corner
proc branch_offsets {root} {
  lassign [::clock_arrival::measure clk] name pins means
  set arrivals [dict create]
  foreach leaf_term [[[$root findITerm Y] getNet] getITerms] {
    if {![$leaf_term isInputSignal]} {
      continue
    }
    foreach sink [[[[$leaf_term getInst] findITerm Y] getNet] getITerms] {
      if {[[$sink getMTerm] getName] ne "CLK"} {
        continue
      }
      set pin [get_pins [[$sink getInst] getName]/CLK]
      dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk] {
        dict lappend arrivals $corner $time
      }
    }
  }
  set offsets [dict create]
  dict for {corner times} $arrivals {
    set mean [dict get $means $corner]
    dict set offsets mean $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    dict set offsets latest $corner [expr {[tcl::mathfunc::max {*}$times] - $mean}]
  }
  return $offsets
}

set aim_stages 0
foreach side {west east} {
  set root [$block findInst clkbuf_ports_${side}_root]
  if {$root eq "NULL"} {
    continue
  }
  for {set round 0} {$round < 6} {incr round} {
    sta::worst_slack_cmd max
    set offsets [branch_offsets $root]
    utl::info FLW 969 [format "Port branch %s: mean %+.1f ps at SS, %+.1f ps at FF, latest %+.1f ps at SS, %+.1f ps at FF from the mean." \
      $side [expr {[dict get $offsets mean slow] * 1e12}] [expr {[dict get $offsets mean fast] * 1e12}] \
      [expr {[dict get $offsets latest slow] * 1e12}] [expr {[dict get $offsets latest fast] * 1e12}]]
    if {[dict get $offsets [dict get $aim_by $side] slow] >= [dict get $aims $side] - 6e-12
        || [dict get $offsets [dict get $aim_by $side] fast] + 11e-12 > $late_limit} {
      break
    }
    set input [$root findITerm A]
    set feed [$input getNet]
    set net [odb::dbNet_create $block clknet_eco_ports_${side}_$round]
    $net setSigType CLOCK
    set stage [odb::dbInst_create $block $delay_master clkbuf_eco_ports_${side}_$round]
    $input disconnect
    [$stage findITerm A] connect $feed
    [$stage findITerm Y] connect $net
    $input connect $net
    $stage setLocation {*}[$root getLocation]
    $stage setPlacementStatus PLACED
    incr aim_stages
  }
}
utl::info FLW 958 "$aim_stages delay stages added in front of the port branch roots."
report_state "After port buffers and branch aim"

# SUM REGISTER SKEW
# post_cts.tcl clocks the adders of a column whose tiles are fed from the clock pin net one stage
# after their leaf (clkbuf_sums_delay*, FLW-0955). One stage was enough in r18, where the register
# tree had three delay stages at its root. With one reciprocal and configuration repeater per column
# in r19 the tree needed one stage, the adders of the east column came out 32 ps earlier against that
# column's tile port registers (649.3 ps after the stage at SS, against 681.5 ps in r18, with the tile
# pins at 373.3 ps and the tile's insertion of 264.9 ps in both runs), and the routed top read setup
# -37.1 ps at SS from the tiles' sums into them. Their own outputs, into the east sums, had 58.4 ps.
# Each leaf of those adders gets delay stages in front of its buffer while a stage raises the smaller
# of two slacks, setup into the registers' D pins and setup from the registers, and leaves hold into
# the D pins at or above the hold margin; a stage that does not is taken out again. Hold into the scan
# inputs (11.4 ps at FF in r19, from the previous register of the chain with no logic between) is
# left to the hold repair below.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

proc worst_path_slack {args} {
  set worst 1e9
  foreach path [find_timing_paths {*}$args] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Setup into, setup from and hold into the D pins of the registers on a leaf, in ps
proc leaf_slacks {leaf} {
  set data {}
  set clocks {}
  foreach term [[[$leaf findITerm Y] getNet] getITerms] {
    if {[[$term getMTerm] getName] ne "CLK"} {
      continue
    }
    set name [[$term getInst] getName]
    lappend data [get_pins $name/D]
    lappend clocks [get_pins $name/CLK]
  }
  if {![llength $data]} {
    utl::error FLW 974 "Sum leaf [$leaf getName] clocks no register with a D pin."
  }
  return [list [worst_path_slack -to $data -path_delay max] [worst_path_slack -from $clocks -path_delay max] \
    [worst_path_slack -to $data -path_delay min]]
}

set skew_stages 0
set sum_leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match clkbuf_sums_delay* [$inst getName]]} {
    dict set sum_leaves [$inst getName] $inst
  }
}
foreach leaf_name [lsort -dictionary [dict keys $sum_leaves]] {
  set leaf [dict get $sum_leaves $leaf_name]
  lassign [leaf_slacks $leaf] first_in first_out first_hold
  lassign [list $first_in $first_out $first_hold] setup_in setup_out hold_in
  set stages 0
  while {$stages < 4 && $setup_in < $setup_margin} {
    set input [$leaf findITerm A]
    set feed [$input getNet]
    set name clkbuf_eco_[string range [$leaf getName] 7 end]_$stages
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    set stage [odb::dbInst_create $block $delay_master $name]
    $input disconnect
    [$stage findITerm A] connect $feed
    [$stage findITerm Y] connect $net
    $input connect $net
    $stage setLocation {*}[$leaf getLocation]
    $stage setPlacementStatus PLACED
    lassign [leaf_slacks $leaf] new_in new_out new_hold
    if {min($new_in, $new_out) <= min($setup_in, $setup_out) || $new_hold < $hold_margin} {
      $input disconnect
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $net
      $input connect $feed
      utl::info FLW 975 [format "Stage %d on %s taken out: setup into %.1f ps, from %.1f ps, hold into %.1f ps with it." \
        $stages [$leaf getName] $new_in $new_out $new_hold]
      break
    }
    lassign [list $new_in $new_out $new_hold] setup_in setup_out hold_in
    incr stages
  }
  incr skew_stages $stages
  utl::info FLW 976 [format "Sum leaf %s: %d stages; setup into %.1f -> %.1f ps, from %.1f -> %.1f ps, hold into D %.1f -> %.1f ps." \
    [$leaf getName] $stages $first_in $setup_in $first_out $setup_out $first_hold $hold_in]
}
utl::info FLW 977 "$skew_stages delay stages added in front of the sum register leaves."
report_state "After sum register skew"

# CELLS BEFORE REPAIR
set block [ord::get_db_block]
set before [cell_snapshot $block]

# REPAIR
source $::env(PLATFORM_DIR)/fastroute.tcl
set_dont_use $::env(DONT_USE_CELLS)

# INPUT HOLD
# Inputs with a budget of 0 for hold have 30 to 80 ps of setup at SS for 5 to 26 ps of hold at FF.
# The resizer's hold buffer (BUFx2 at RVT, 11 ps at FF for 29 ps at SS) comes in steps too coarse
# for that window, so it stops with RSZ-0064. Each input path still short gets one buffer in front
# of its register, raised from SLVT to LVT to RVT, then up to three more, until hold meets the margin. A
# step that leaves less than the setup margin is undone. The buffers are kept from the resizer's
# later passes, and this runs before the incremental global route, which stops with GRT-0703 on a
# buffer inserted from Tcl.
proc path_slack {pin delay} {
  set ends [find_timing_paths -to $pin -path_delay $delay]
  if {$ends eq ""} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}

set hold_steps {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set short_inputs {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $hold_margin] {
  set start [get_property $path startpoint]
  if {[get_property $start direction] eq "input" && [get_ports -quiet [get_full_name $start]] ne ""} {
    lappend short_inputs [get_full_name [get_property $path endpoint]]
  }
}
set hold_buffers 0
set left_short {}
foreach endpoint [lsort -unique $short_inputs] {
  set pin [get_pins $endpoint]
  set done 0
  for {set count 0} {$count < 4 && !$done} {incr count} {
    set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set location [lmap value [$register getLocation] {ord::dbu_to_microns $value}]
    insert_buffer -buffer_cell [lindex $hold_steps 0] -load_pins $pin -location $location \
      -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set name [get_full_name [get_cells -of_objects $driver]]
    incr hold_buffers
    set cell [lindex $hold_steps 0]
    foreach step $hold_steps {
      if {$step ne $cell} {
        set previous $cell
        replace_cell [get_cells $name] $step
        set cell $step
        if {[path_slack $pin max] < $setup_margin} {
          replace_cell [get_cells $name] $previous
          set done 1
          break
        }
      } elseif {[path_slack $pin max] < $setup_margin} {
        remove_buffers [get_cells $name]
        incr hold_buffers -1
        set done 1
        break
      }
      if {[path_slack $pin min] >= $hold_margin} {
        set done 1
        break
      }
    }
  }
  if {[path_slack $pin min] < $hold_margin} {
    lappend left_short $endpoint
  }
}
if {[get_cells -quiet eco_hold_*] ne ""} {
  set_dont_touch [get_cells eco_hold_*]
}
utl::info FLW 962 "[llength [lsort -unique $short_inputs]] input paths under the hold margin, $hold_buffers buffers added, [llength $left_short] still short."
report_state "After input hold"

remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -repair_tns 100 -verbose

# A do-not-touch cell is skipped by global_connect (ODB-0383). In r15 the input hold buffers kept
# the flag to the end, their supply pins stayed open, and 68 of their output nets had no or partial
# parasitics and were open at sign-off.
if {[get_cells -quiet eco_hold_*] ne ""} {
  unset_dont_touch [get_cells eco_hold_*]
}

detailed_placement
check_placement -verbose

# REROUTE
# Every signal net is routed again from the incremental global route's guides. Kept wires next to a
# new or moved cell can leave a pin without an access point, and the detailed router then stops with
# DRT-1231 halfway through (seen on the top after 30 minutes).
set changed 0
foreach inst [$block getInsts] {
  incr changed [cell_changed $before $inst]
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 961 "$changed cells new, resized or moved; every signal net rerouted."
global_route -end_incremental

# The input hold buffers' nets are made before the incremental session starts, so that session has
# no guides for them unless the resizer touches them later. In r15, 68 of the 139 had none, the
# detailed router left them open, and sign-off failed routing, lvs and parasitics on them. Since
# every signal wire is gone by now anyway, a full global route gives every net its guides.
global_route -congestion_iterations 30 -verbose
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
utl::info FLW 963 "$unguided signal nets of two pins or more have no route guide after global routing."
if {[llength [lsearch -all -inline [lmap net [$block getNets] {
    expr {[string match eco_hold_net_* [$net getName]] && [llength [$net getGuides]] == 0}}] 1]] > 0} {
  utl::error FLW 964 "An input hold buffer's net has no route guide."
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_state "After repair, global-route parasitics"

source [file join [file dirname [info script]] eco_net_names.tcl]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
