set utilization_window {52.0 56.0}
set orientations {R0 MY}
set top_layer M6

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] report.tcl]

# Offenders of one check: the first ten are listed, the rest only counted.
set offenders 0
proc offend {text} {
  global offenders
  incr offenders
  if {$offenders <= 10} {
    puts "     $text"
  }
}

proc conclude {text} {
  global offenders
  report [expr {$offenders == 0}] [expr {$offenders == 0 ? $text : "$text: $offenders offenders"}]
  set offenders 0
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
report [expr {[llength $macros] > 0}] "[llength $macros] macros, [llength $cells] cells"

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set macro_area 0.0
set cell_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100.0 * ($macro_area + $cell_area) / $core_area}]
lassign $utilization_window low high
report [expr {$utilization >= $low && $utilization <= $high}] \
  [format "utilization %.1f %% of the core (target 54 %%, window %.0f to %.0f %%)" $utilization $low $high]
puts [format "     macros %.0f um2, cells %.0f um2, core %.0f um2" [expr {$macro_area / $dbu / $dbu}] \
  [expr {$cell_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]

# MACRO ORIENTATION
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ni $orientations || ![$inst isFixed]} {
    offend "[$inst getName] is [$inst getPlacementStatus] in $orient"
  }
}
conclude "macros fixed in [join $orientations { or }]"

# KEEP-OUTS
# Tapcell cuts the rows around each macro; no row and no cell may enter that margin.
if {![info exists ::env(MACRO_ROWS_HALO_X)] || ![info exists ::env(MACRO_ROWS_HALO_Y)]} {
  report 0 "MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y are not set"
} else {
  set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
  report [expr {$halo_x > 0 && $halo_y > 0}] "keep-out [microns $halo_x] x [microns $halo_y] um around each macro"

  proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
  }

  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
        offend "row [$row getName] enters the keep-out of [$inst getName]"
      }
    }
    foreach cell $cells {
      if {[$cell isPlaced] && [overlaps [$cell getBBox] $x0 $y0 $x1 $y1]} {
        offend "cell [$cell getName] enters the keep-out of [$inst getName]"
      }
    }
  }
}
conclude "no row or cell inside a macro keep-out"

# PINS ON THE SPINE EDGE
set die [$block getDieArea]
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set bpins [$bterm getBPins]
  if {$bpins eq {}} {
    offend "pin [$bterm getName] has no shape"
  }
  foreach bpin $bpins {
    set box [$bpin getBBox]
    if {[$bpin getPlacementStatus] in {NONE UNPLACED} || [$box yMin] != [$die yMin]} {
      offend "pin [$bterm getName] at ([microns [$box xMin]], [microns [$box yMin]]) is off the bottom edge"
    }
  }
}
conclude "$signal_pins signal pins on the bottom (spine) edge"

# ROUTING LAYERS
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {![info exists ::env(MAX_ROUTING_LAYER)]} {
  report 0 "MAX_ROUTING_LAYER is not set"
} else {
  report [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] "flow setting MAX_ROUTING_LAYER = $::env(MAX_ROUTING_LAYER) ($top_layer wanted)"
}

proc above_top {layer} {
  global top_level
  expr {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level}
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[above_top [$box getTechLayer]]} {
        offend "pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [above_top [$box getTechLayer]]} {
        offend "supply net [$net getName] has a wire on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
conclude "no pin or grid shape above $top_layer"

# SCAN CHAINS
# Four chains of the tile's own, each from scan_in to scan_out of its index.
source [file join [file dirname [info script]] scan_chains.tcl]
lassign [check_chains 4 {}] problems summary
foreach problem $problems {
  offend $problem
}
conclude $summary

if {$failures > 0} {
  puts "check_floorplan_tile: $failures failures"
  exit 1
}
puts "check_floorplan_tile: pass"
