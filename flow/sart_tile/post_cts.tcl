# SRAM BRANCH
# The memories' clock arrives about 80 ps ahead of the registers' mean at the slow corner, so that
# their 50 ps hold needs no buffers and their read paths gain. The branch is built from the tree's own
# buffer, so the lead follows the registers across corners: a delay chain at the clock pin, one buffer
# for each row of macros and one beside each macro.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set sram_net [$block findNet clk_sram]
set buffer [$db findMaster BUFx24_ASAP7_75t_L]
set sram_lead 80e-12

source [file join [file dirname [info script]] .. clock_arrival.tcl]

proc place_buffer {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Rows of macros, by the height of their clock pins. Each pin takes 25 fF, so every macro gets a
# leaf buffer of its own beside its pins, and each row a buffer that drives the leaves.
set rows [dict create]
foreach term [$sram_net getITerms] {
  set inst [$term getInst]
  set row [expr {round(double([[$inst getBBox] yMin]) / $dbu / 10)}]
  if {![dict exists $rows $row] || $inst ni [dict get $rows $row]} {
    dict lappend rows $row $inst
  }
}

proc clock_terms {inst net} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[$term getNet] eq $net} {
      lappend terms $term
    }
  }
  return $terms
}

proc centre_of {terms} {
  set x 0
  set y 0
  foreach term $terms {
    set box [$term getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]]
}

set pin_box [[$block findBTerm clk] getBBox]
set clock_x [$pin_box xMin]
set clock_y [expr {[[$block getCoreArea] yMin] + $dbu}]

set trunk [odb::dbNet_create $block clknet_sram_trunk]
$trunk setSigType CLOCK
set root [odb::dbInst_create $block $buffer clkbuf_sram_root]
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $trunk
place_buffer $root $clock_x $clock_y

set leaf 0
foreach row [dict keys $rows] {
  set row_net [odb::dbNet_create $block clknet_sram_row$row]
  $row_net setSigType CLOCK
  set row_terms {}
  foreach inst [dict get $rows $row] {
    set terms [clock_terms $inst $sram_net]
    lappend row_terms {*}$terms
    set leaf_net [odb::dbNet_create $block clknet_sram_leaf$leaf]
    $leaf_net setSigType CLOCK
    foreach term $terms {
      $term disconnect
      $term connect $leaf_net
    }
    set driver [odb::dbInst_create $block $buffer clkbuf_sram_leaf$leaf]
    [$driver findITerm A] connect $row_net
    [$driver findITerm Y] connect $leaf_net
    place_buffer $driver {*}[centre_of $terms]
    incr leaf
  }
  set driver [odb::dbInst_create $block $buffer clkbuf_sram_row$row]
  [$driver findITerm A] connect $trunk
  [$driver findITerm Y] connect $row_net
  place_buffer $driver {*}[centre_of [$row_net getITerms]]
}
odb::dbNet_destroy $sram_net

# Delay chain
estimate_parasitics -placement
set register_pins {}
set sram_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_pins $pin
  }
}
foreach term [$block getITerms] {
  if {[[[$term getInst] getMaster] isBlock] && [string match clknet_sram_leaf* [[$term getNet] getName]]} {
    lappend sram_pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
  }
}
sta::worst_slack_cmd max
set register_mean [mean_arrival $register_pins]
set sram_mean [mean_arrival $sram_pins]

set target [expr {$register_mean - $sram_lead}]
set first_mean $sram_mean
set stages 0
set root_input [$root findITerm A]
while {$sram_mean < $target - 12e-12 && $stages < 20} {
  set net [odb::dbNet_create $block clknet_sram_delay$stages]
  $net setSigType CLOCK
  set delay [odb::dbInst_create $block $buffer clkbuf_sram_delay$stages]
  set feed [$root_input getNet]
  $root_input disconnect
  [$delay findITerm A] connect $feed
  [$delay findITerm Y] connect $net
  $root_input connect $net
  place_buffer $delay $clock_x $clock_y
  incr stages
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set sram_mean [mean_arrival $sram_pins]
}
utl::info FLW 932 [format "SRAM branch: %d delay stages, registers at %.1f ps, SRAMs from %.1f to %.1f ps." \
  $stages [expr {$register_mean * 1e12}] [expr {$first_mean * 1e12}] [expr {$sram_mean * 1e12}]]

source [file join [file dirname [info script]] .. post_cts.tcl]
