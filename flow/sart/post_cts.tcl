# TILE AND PORT TAPS
# The tree builder makes one tree for the top's registers and clock gates. The tile clock pins and the
# stream port registers are taken off it in pre_cts.tcl, and each group is fed here from a tap inside
# that tree, close to the registers that it exchanges data with. The clock path up to the tap is then
# common to both ends of those paths, and OCV acts only on what lies below it. The tap and the cells
# after it are the tree's own buffers, so the branch follows the tree from corner to corner.
# ORFS sources this file inside a proc, and the procs below share these through the global scope.
global block db dbu clock_port clock_net tile_net buffer repeater_pitch tolerance feeds feed_rate clock_nets aim_by
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set tile_net [$block findNet clk_tiles]
set buffer [$db findMaster BUFx24_ASAP7_75t_L]
set repeater_pitch [expr {80 * $dbu}]
set tolerance 12e-12

source [file join [file dirname [info script]] .. clock_arrival.tcl]
source [file join [file dirname [info script]] spine.tcl]
source /opt/signoff/sdc.tcl

proc new_buffer {name input output x y} {
  upvar #0 buffer buffer block block
  set inst [odb::dbInst_create $block $buffer $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  upvar #0 block block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# A delay buffer goes in front of the input pin, beside its driver.
proc add_delay_stage {term name} {
  set feed [$term getNet]
  set net [uplevel [list new_clock_net clknet_$name]]
  lassign [[$term getInst] getLocation] x y
  $term disconnect
  uplevel [list new_buffer clkbuf_$name $feed $net $x $y]
  $term connect $net
}

proc update_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# CLOCK PIN BUFFER
# The port's driving cell takes 85 ps at SS into the clock pin's wire and loads. One buffer at the
# pin drives them instead, and every register's latency, and with it the derated spread that the
# ingest inputs' setup and hold must share, is that much shorter.
set pin_box [$clock_port getBBox]
set port_net [new_clock_net clknet_port]
foreach term [$clock_net getITerms] {
  $term disconnect
  $term connect $port_net
}
new_buffer clkbuf_port $clock_net $port_net [[$block getCoreArea] xMin] \
  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set clock_net $port_net

# LONG LEAVES
# The tree builder leaves a few leaf nets that reach registers 100 um and more apart along the spine,
# and their clock pins see over 100 ps of slew. Every sink of such a net moves behind a new buffer,
# one for each group of sinks within 20 um along the spine, placed among them.
set slew_limit 50e-12
set group_span [expr {20 * $dbu}]
update_arrivals
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] in {clk clk_tiles clk_ports_west clk_ports_east}} {
    continue
  }
  set worst 0.0
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "INPUT" && [[$term getMTerm] getName] eq "CLK"} {
      set pin [get_pins [[$term getInst] getName]/CLK]
      set worst [expr {max($worst, [sta::time_ui_sta [get_property $pin slew_max]])}]
    }
  }
  if {$worst > $slew_limit} {
    lappend long_nets $net
  }
}
set split_buffers 0
foreach net $long_nets {
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "INPUT" && [[$term getMTerm] getName] eq "CLK"} {
      lassign [[$term getInst] getLocation] x y
      lappend sinks [list $x $y $term]
    }
  }
  set sinks [lsort -integer -index 0 $sinks]
  set groups {}
  set group {}
  foreach sink $sinks {
    if {$group ne {} && [lindex $sink 0] - [lindex $group 0 0] > $group_span} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
    }
    set name [incr split_buffers]
    set group_net [new_clock_net clknet_split$name]
    foreach sink $group {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $group_net
    }
    new_buffer clkbuf_split$name $net $group_net \
      [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  }
}
utl::info FLW 950 "[llength $long_nets] leaf nets over [expr {$slew_limit * 1e12}] ps of clock slew split behind $split_buffers buffers."

# CLOCK PATHS
# The nets on a pin's clock path, from the pin up to the clock pin buffer, each with the arrival at its
# driver's output. A clock gate passes the path on through its clock input.
proc driver_pin {net} {
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    return ""
  }
  return [get_pins [[$output getInst] getName]/[[$output getMTerm] getName]]
}

proc clock_path {term} {
  upvar #0 clock_net clock_net
  set path {}
  set net [$term getNet]
  while {$net ne "NULL"} {
    set pin [driver_pin $net]
    if {$pin eq ""} {
      break
    }
    set inst [[$net getFirstOutput] getInst]
    lappend path [list $net [clock_arrival $pin] [string match ICG* [[$inst getMaster] getName]]]
    if {$net eq $clock_net} {
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

# The nets of a clock path that no clock gate drives from above, and only where the path reaches the
# clock pin buffer. A tap below a gate would stop the branch with the gate.
proc open_nets {path} {
  upvar #0 clock_net clock_net
  if {[lindex $path end 0] ne $clock_net} {
    return {}
  }
  set open {}
  for {set index [expr {[llength $path] - 1}]} {$index >= 0} {incr index -1} {
    lassign [lindex $path $index] net arrival gated
    if {$gated} {
      break
    }
    lappend open [list $net $arrival]
  }
  return $open
}

# FEEDS
# A branch root is fed from its tap through a repeater every 80 um, the tree's own buffer, so that the
# feed scales with corner as the tree does. Choosing a tap counts 0.6 ps per um of feed at SS, as
# measured on the east column of r17's first tree.
set feed_rate 0.6e-12
set feeds [dict create]

proc driver_location {net} {
  return [[[$net getFirstOutput] getInst] getLocation]
}

proc build_feed {tap root name} {
  upvar #0 feeds feeds repeater_pitch pitch
  set input [$root findITerm A]
  $input disconnect
  if {[dict exists $feeds $name]} {
    foreach inst [dict get $feeds $name] {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  lassign [driver_location $tap] start_x start_y
  lassign [$root getLocation] end_x end_y
  set hops [expr {int((abs($end_x - $start_x) + abs($end_y - $start_y)) / $pitch)}]
  set repeaters {}
  set previous $tap
  for {set hop 1} {$hop <= $hops} {incr hop} {
    set next [new_clock_net clknet_${name}_feed$hop]
    lappend repeaters [new_buffer clkbuf_${name}_feed$hop $previous $next \
      [expr {$start_x + ($end_x - $start_x) * $hop / ($hops + 1)}] \
      [expr {$start_y + ($end_y - $start_y) * $hop / ($hops + 1)}]]
    set previous $next
  }
  $input connect $previous
  dict set feeds $name $repeaters
}

proc feed_estimate {net x y} {
  upvar #0 feed_rate rate dbu dbu
  lassign [driver_location $net] from_x from_y
  return [expr {$rate * (abs($x - $from_x) + abs($y - $from_y)) / $dbu}]
}

# The tap for a group of registers: among the nets on their clock paths that reach (x, y) no later
# than the latest arrival allowed, the one that leaves the most clock path common to the tap and the
# registers, summed over the registers.
proc choose_tap {terms latest x y} {
  upvar #0 clock_net clock_net
  set paths {}
  set arrivals [dict create]
  foreach term $terms {
    set path [open_nets [clock_path $term]]
    lappend paths $path
    foreach step $path {
      dict set arrivals {*}$step
    }
  }
  set best $clock_net
  set best_score -1
  dict for {net arrival} $arrivals {
    if {$arrival eq "" || $arrival + [feed_estimate $net $x $y] > $latest} {
      continue
    }
    set above [dict create]
    foreach step [open_nets [clock_path [$net getFirstOutput]]] {
      dict set above {*}$step
    }
    set score 0.0
    foreach path $paths {
      set common 0.0
      foreach step $path {
        if {![dict exists $above [lindex $step 0]]} {
          break
        }
        set common [lindex $step 1]
      }
      set score [expr {$score + $common}]
    }
    if {$score > $best_score} {
      set best $net
      set best_score $score
    }
  }
  return $best
}

proc register_term {pin} {
  return [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
}

# The registers that a tile's pins exchange data with
proc partner_pins {inst} {
  set outputs {}
  set inputs {}
  foreach term [$inst getITerms] {
    set name [[$term getMTerm] getName]
    if {[$term getNet] eq "NULL" || [regexp {^(clk|scan_.*|test_mode)} $name]} {
      continue
    }
    set pin [get_pins [$inst getName]/$name]
    if {[$term isOutputSignal]} {
      lappend outputs $pin
    } elseif {[$term isInputSignal]} {
      lappend inputs $pin
    }
  }
  set cells {}
  if {[llength $outputs] > 0} {
    lappend cells {*}[get_fanout -from $outputs -endpoints_only -only_cells]
  }
  if {[llength $inputs] > 0} {
    lappend cells {*}[get_fanin -to $inputs -startpoints_only -only_cells]
  }
  set pins {}
  foreach cell [lsort -unique $cells] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin ne "" && [string match SDFH* [get_property $cell ref_name]] && [clock_arrival $pin] ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

# Insertion delay of the tile's port registers, from the file beside its slow view
set insertion_file [file rootname $::env(TILE_SLOW_LIB)].insertion
if {![file exists $insertion_file]} {
  utl::error FLW 942 "No insertion figure $insertion_file beside the tile's slow view."
}
set insertion [expr {[string trim [read [open $insertion_file]]] * 1e-12}]

# TILE TAPS
# Each column of tiles gets a buffer in the spine that drives its north and south tile pins. Its tap
# is the net shared longest by the registers that those tiles exchange data with, early enough for
# the feed, the buffer and the tile's own insertion to follow. A column that arrives late takes a tap
# higher up, and delay stages in front of the buffer then bring the tiles' port registers to the mean
# of those registers at the slow corner.
set column_stage 25e-12
update_arrivals
set columns [dict create]
foreach term [$tile_net getITerms] {
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  dict lappend columns [expr {round(double($x) / $dbu / 20)}] $term
}
set spine [spine_band $block]
set spine_y [expr {([lindex $spine 0] + [lindex $spine 1]) / 2}]

# Registers that serve every column (the decoder's broadcast, the sequencer, the reset copy) would
# pull each tap up to the root, so a column's partners are the registers that no other column
# shares, such as its spine adders, when there are enough of them.
set column_sets [dict create]
set shared [dict create]
foreach column [dict keys $columns] {
  set partners {}
  foreach term [dict get $columns $column] {
    lappend partners {*}[partner_pins [$term getInst]]
  }
  set partners [lsort -unique $partners]
  if {[llength $partners] == 0} {
    utl::error FLW 953 "No register exchanges data with the tiles of column $column."
  }
  dict set column_sets $column $partners
  foreach pin $partners {
    dict incr shared [get_full_name $pin]
  }
}

set column_drivers {}
set column_partners [dict create]
foreach column [dict keys $columns] {
  set terms [dict get $columns $column]
  set x 0
  foreach term $terms {
    set box [$term getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set x [expr {$x / [llength $terms]}]
  set all_partners [dict get $column_sets $column]
  set partners {}
  foreach pin $all_partners {
    if {[dict get $shared [get_full_name $pin]] == 1} {
      lappend partners $pin
    }
  }
  if {[llength $partners] < 16} {
    set partners $all_partners
  }
  utl::info FLW 941 "Column $column: [llength $partners] of [llength $all_partners] partner registers its own."
  set net [new_clock_net clknet_tiles_column$column]
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
  set driver [new_buffer clkbuf_tiles_column$column $clock_net $net $x $spine_y]
  set partner_terms {}
  foreach pin $partners {
    lappend partner_terms [register_term $pin]
  }
  set latest [expr {[mean_arrival $partners] - $insertion - $column_stage}]
  build_feed [choose_tap $partner_terms $latest $x $spine_y] $driver tiles_column$column
  lappend column_drivers $driver
  dict set column_partners [$driver getName] [list $partners $partner_terms $x]
}
odb::dbNet_destroy $tile_net

proc column_pins {driver} {
  set pins {}
  foreach term [[[$driver findITerm Y] getNet] getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
      lappend pins [get_pins [[$term getInst] getName]/clk]
    }
  }
  return $pins
}

proc column_tap {driver} {
  upvar #0 feeds feeds
  set repeaters [dict get $feeds [string range [$driver getName] 7 end]]
  set first [expr {[llength $repeaters] > 0 ? [lindex $repeaters 0] : $driver}]
  return [[$first findITerm A] getNet]
}

update_arrivals
for {set round 0} {$round < 4} {incr round} {
  set moved 0
  foreach driver $column_drivers {
    lassign [dict get $column_partners [$driver getName]] partners partner_terms x
    set late [expr {[mean_arrival [column_pins $driver]] + $insertion - [mean_arrival $partners]}]
    if {$late <= $tolerance} {
      continue
    }
    set tap [column_tap $driver]
    set latest [expr {[clock_arrival [driver_pin $tap]] + [feed_estimate $tap $x $spine_y] - $late}]
    set earlier [choose_tap $partner_terms $latest $x $spine_y]
    if {$earlier eq $tap} {
      continue
    }
    build_feed $earlier $driver [string range [$driver getName] 7 end]
    set moved 1
  }
  if {!$moved} {
    break
  }
  update_arrivals
}

# A column that no tap brings early enough, the east one, whose feed runs the length of the spine,
# is met by delaying the rest of the tree: a stage in front of each of its roots at a time.
set stage 0
set tree_roots {}
set branch_cells $column_drivers
dict for {name repeaters} $feeds {
  lappend branch_cells {*}$repeaters
}
foreach term [$clock_net getITerms] {
  if {[$term isInputSignal] && [$term getInst] ni $branch_cells} {
    lappend tree_roots $term
  }
}
for {set round 0} {$round < 20} {incr round} {
  set latest_gap 0.0
  foreach driver $column_drivers {
    set partners [lindex [dict get $column_partners [$driver getName]] 0]
    set late [expr {[mean_arrival [column_pins $driver]] + $insertion - [mean_arrival $partners]}]
    set latest_gap [expr {max($latest_gap, $late)}]
  }
  if {$latest_gap <= $tolerance} {
    break
  }
  foreach term $tree_roots {
    add_delay_stage $term tree_delay[incr stage]
  }
  update_arrivals
}
utl::info FLW 945 "$stage delay stages in front of the [llength $tree_roots] roots of the register tree."

for {set round 0} {$round < 40} {incr round} {
  set padded 0
  foreach driver $column_drivers {
    set partners [lindex [dict get $column_partners [$driver getName]] 0]
    set gap [expr {[mean_arrival $partners] - [mean_arrival [column_pins $driver]] - $insertion}]
    if {$gap > $tolerance} {
      add_delay_stage [$driver findITerm A] tiles_delay[incr stage]
      set padded 1
    }
  }
  if {!$padded} {
    break
  }
  update_arrivals
}
foreach driver $column_drivers {
  set partners [lindex [dict get $column_partners [$driver getName]] 0]
  set tap [column_tap $driver]
  set partner_means [mean_arrival_by_corner $partners]
  dict for {corner arrival} [mean_arrival_by_corner [column_pins $driver]] {
    utl::info FLW 943 [format "Column buffer %s at corner %s: tap %s, tile pins at %.1f ps, %d partner registers at %.1f ps." \
      [$driver getName] $corner [$tap getName] [expr {$arrival * 1e12}] [llength $partners] \
      [expr {[dict get $partner_means $corner] * 1e12}]]
  }
}
utl::info FLW 944 "$stage delay stages in front of the column buffers, tile port registers at $insertion s after the pin."

# COLUMN SUM REGISTERS
# A column whose feed can only tap the clock pin net shares nothing but the pin buffer with the spine
# adders that take its tiles' sums, so OCV acts on both whole clock paths. In r17 two of those sums
# missed setup at SS by 7.7 ps after the ECO, with 65 ps left on the adders' own outputs at SS and
# 83 ps of hold into them at FF. The adders of such a column are clocked one stage later than their
# leaf, a buffer between the leaf net and their clock pins.
set sum_stage 0
foreach driver $column_drivers {
  if {[column_tap $driver] ne $clock_net} {
    continue
  }
  set sum_pins {}
  foreach tile_pin [column_pins $driver] {
    set outputs [get_pins -quiet [get_full_name [get_cells -of_objects $tile_pin]]/psum*]
    foreach cell [get_fanout -from $outputs -endpoints_only -only_cells] {
      set pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {$pin ne ""} {
        lappend sum_pins $pin
      }
    }
  }
  set sum_pins [lsort -unique $sum_pins]
  if {[llength $sum_pins] == 0} {
    utl::error FLW 954 "No register takes the sums of the tiles on [$driver getName]."
  }
  set before [mean_arrival_by_corner $sum_pins]
  set leaves [dict create]
  foreach pin $sum_pins {
    set term [register_term $pin]
    dict lappend leaves [[$term getNet] getName] $term
  }
  dict for {leaf terms} $leaves {
    set x 0
    set y 0
    foreach term $terms {
      lassign [[$term getInst] getLocation] term_x term_y
      incr x $term_x
      incr y $term_y
    }
    set net [new_clock_net clknet_sums_delay[incr sum_stage]]
    foreach term $terms {
      $term disconnect
      $term connect $net
    }
    new_buffer clkbuf_sums_delay$sum_stage [$block findNet $leaf] $net \
      [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]
  }
  update_arrivals
  set after [mean_arrival_by_corner $sum_pins]
  dict for {corner arrival} $after {
    utl::info FLW 955 [format "Sum registers of %s at corner %s: %d registers on %d leaves, %.1f ps before the stage, %.1f ps after." \
      [$driver getName] $corner [llength $sum_pins] [dict size $leaves] [expr {[dict get $before $corner] * 1e12}] \
      [expr {$arrival * 1e12}]]
  }
}

# PORT BRANCHES
# The registers at the stream pins left the tree in pre_cts.tcl. Each edge gets leaves of at most 16
# registers in pin order and a root buffer among them. The root is fed from the open tree net that,
# with its feed, arrives closest to sign-off's mean clock arrival at the slow corner, which the port
# budgets count from, and delay stages in front of the root close the rest.
#
# The west registers are aimed 25 ps ahead of the mean. Their ingest inputs keep only about 30 ps
# between setup at SS and hold at FF once OCV acts on the latency below the common path, and a hold
# buffer costs two and a half times as much at SS as it gains at FF. An early clock gives hold the
# same 25 ps at every corner for 25 ps of setup, and stays clear of the 45 ps that port registers may
# lie from the mean.
#
# The east branch is aimed by its latest register, 5 ps after the mean. Aimed by its mean in r17, it
# came out with its latest registers 50 to 55 ps after the mean on the routed top, past the 45 ps
# limit, and its lateness made the hold misses into the image output slots (-12.7 ps at FF) and the
# setup miss from done into the sequencer (-12.8 ps at SS). The paths that an earlier branch pays
# for had 53 ps (image_ready at SS) and 65 ps (into the slots at SS) there.
set leaf_size 16
set aim [dict create west -25e-12 east 5e-12]
set aim_by [dict create west mean east latest]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [driver_pin $net] eq "" || [string match clknet_tiles* [$net getName]]} {
    continue
  }
  set path [clock_path [$net getFirstOutput]]
  if {[llength [open_nets $path]] == [llength $path]} {
    lappend clock_nets $net
  }
}

proc branch_arrival {side pins} {
  upvar #0 aim_by aim_by
  if {[dict get $aim_by $side] eq "latest"} {
    return [latest_arrival $pins]
  }
  return [mean_arrival $pins]
}

proc signoff_mean {corner} {
  lassign [::clock_arrival::measure clk] name pins means
  return [dict get $means $corner]
}

# The open net that reaches (x, y) with its feed closest before the latest arrival
proc nearest_tap {latest x y} {
  upvar #0 clock_nets clock_nets clock_net clock_net
  set best $clock_net
  set best_arrival 0.0
  foreach net $clock_nets {
    set arrival [clock_arrival [driver_pin $net]]
    if {$arrival eq ""} {
      continue
    }
    set arrival [expr {$arrival + [feed_estimate $net $x $y]}]
    if {$arrival <= $latest && $arrival > $best_arrival} {
      set best $net
      set best_arrival $arrival
    }
  }
  return $best
}

set port_roots [dict create]
foreach side {west east} {
  set net [$block findNet clk_ports_$side]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach term [$net getITerms] {
    lassign [[$term getInst] getLocation] x y
    lappend sinks [list $y $x $term]
  }
  set sinks [lsort -integer -index 0 $sinks]

  set leaves {}
  set pins {}
  for {set first 0} {$first < [llength $sinks]} {incr first $leaf_size} {
    set chunk [lrange $sinks $first [expr {$first + $leaf_size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach sink $chunk {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 0]
    }
    set x [expr {$sum_x / [llength $chunk]}]
    set y [expr {$sum_y / [llength $chunk]}]
    set leaf_net [new_clock_net clknet_ports_${side}_leaf[llength $leaves]]
    foreach sink $chunk {
      set term [lindex $sink 2]
      $term disconnect
      $term connect $leaf_net
      lappend pins [get_pins [[$term getInst] getName]/CLK]
    }
    new_buffer clkbuf_ports_${side}_leaf[llength $leaves] $net $leaf_net $x $y
    lappend leaves [list $x $y]
  }
  set sum_x 0
  set sum_y 0
  foreach leaf $leaves {
    incr sum_x [lindex $leaf 0]
    incr sum_y [lindex $leaf 1]
  }
  set root_x [expr {$sum_x / [llength $leaves]}]
  set root_y [expr {$sum_y / [llength $leaves]}]
  set root_net [new_clock_net clknet_ports_${side}_root]
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $root_net
  }
  odb::dbNet_destroy $net
  set root [new_buffer clkbuf_ports_${side}_root $clock_net $root_net $root_x $root_y]
  dict set port_roots $side [list $root $pins $root_x $root_y]
  utl::info FLW 947 "Port branch $side: [llength $leaves] leaves."
}

if {[dict size $port_roots] > 0} {
  update_arrivals
  set own [dict create]
  dict for {side branch} $port_roots {
    lassign $branch root pins root_x root_y
    dict set own $side [expr {[branch_arrival $side $pins] - [clock_arrival [get_pins [$root getName]/A]]}]
    set latest [expr {[signoff_mean slow] + [dict get $aim $side] - [dict get $own $side]}]
    build_feed [nearest_tap $latest $root_x $root_y] $root ports_$side
  }

  # A late branch takes an earlier tap
  update_arrivals
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    dict for {side branch} $port_roots {
      lassign $branch root pins root_x root_y
      set late [expr {[branch_arrival $side $pins] - [signoff_mean slow] - [dict get $aim $side]}]
      if {$late <= $tolerance / 2} {
        continue
      }
      set repeaters [dict get $feeds ports_$side]
      set tap [[[expr {[llength $repeaters] > 0 ? [lindex $repeaters 0] : $root}] findITerm A] getNet]
      set latest [expr {[clock_arrival [driver_pin $tap]] + [feed_estimate $tap $root_x $root_y] - $late}]
      set earlier [nearest_tap $latest $root_x $root_y]
      if {$earlier ne $tap} {
        build_feed $earlier $root ports_$side
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
    update_arrivals
  }

  for {set round 0} {$round < 40} {incr round} {
    set padded 0
    set target_slow [signoff_mean slow]
    dict for {side branch} $port_roots {
      lassign $branch root pins
      if {[branch_arrival $side $pins] < $target_slow + [dict get $aim $side] - $tolerance / 2} {
        add_delay_stage [$root findITerm A] ports_${side}_delay[incr stage]
        set padded 1
      }
    }
    if {!$padded} {
      break
    }
    update_arrivals
  }
  foreach corner {slow fast} {
    set target [signoff_mean $corner]
    dict for {side branch} $port_roots {
      lassign $branch root pins
      set repeaters [dict get $feeds ports_$side]
      set tap [[[expr {[llength $repeaters] > 0 ? [lindex $repeaters 0] : $root}] findITerm A] getNet]
      utl::info FLW 952 [format "Port branch %s at corner %s: tap %s, mean %+.1f ps and latest %+.1f ps from sign-off's mean clock arrival (%.1f ps)." \
        $side $corner [$tap getName] [expr {([dict get [mean_arrival_by_corner $pins] $corner] - $target) * 1e12}] \
        [expr {([dict get [latest_arrival_by_corner $pins] $corner] - $target) * 1e12}] [expr {$target * 1e12}]]
    }
  }
}

source [file join [file dirname [info script]] .. post_cts.tcl]
