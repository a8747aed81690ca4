read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}

proc um {value} {
  upvar dbu dbu
  return [expr {double($value) / $dbu}]
}

proc fail {text} {
  upvar failures failures
  lappend failures $text
  utl::warn FLW 980 $text
}

# DIE OUTLINE
set aspect [expr {double([$die dx]) / [$die dy]}]
utl::info FLW 981 [format "Die %.2f x %.2f um, aspect %.3f:1." [um [$die dx]] [um [$die dy]] $aspect]
if {$aspect < 1.5 || $aspect > 1.7} {
  fail [format "Die aspect %.3f:1 is far from 1.6:1." $aspect]
}

# TILE ROWS
# Tiles 0 to 3 stand west to east in the north row at R0, 4 to 7 in the south row mirrored (MX), so that
# every tile's pin edge faces the spine between the rows.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sart_tile"} {
    regexp {\[(\d+)\\?\][^\[]*$} [$inst getName] -> number
    lappend tiles [list $number $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
if {[lmap entry $tiles {lindex $entry 0}] ne {0 1 2 3 4 5 6 7}} {
  fail "Expected tiles 0 to 7, found [llength $tiles]: [lmap entry $tiles {lindex $entry 0}]."
  utl::error FLW 982 "Floorplan check stopped: [join $failures {; }]"
}

foreach row {north south} first {0 4} orient {R0 MX} {
  set row_tiles [lmap entry [lrange $tiles $first [expr {$first + 3}]] {lindex $entry 1}]
  set bottom [[[lindex $row_tiles 0] getBBox] yMin]
  foreach inst $row_tiles {
    if {[$inst getOrient] ne $orient} {
      fail "[$inst getName] in the $row row is [$inst getOrient], not $orient."
    }
    if {[[$inst getBBox] yMin] != $bottom} {
      fail "[$inst getName] is not aligned with the $row row."
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "[$inst getName] is not fixed."
    }
  }

  # CHANNELS
  for {set column 1} {$column < 4} {incr column} {
    set west [[lindex $row_tiles [expr {$column - 1}]] getBBox]
    set east [[lindex $row_tiles $column] getBBox]
    set channel [expr {[$east xMin] - [$west xMax]}]
    utl::info FLW 987 [format "Channel %.3f um in the $row row between columns %d and %d." \
      [um $channel] [expr {$column - 1}] $column]
    if {$channel < 0 || $channel > round(10.0 * $dbu)} {
      fail [format "Channel %.3f um in the $row row between columns %d and %d, outside 0 to 10 um." \
        [um $channel] [expr {$column - 1}] $column]
    }
  }
  dict set row_box $row [list [[[lindex $row_tiles 0] getBBox] xMin] $bottom \
    [[[lindex $row_tiles 3] getBBox] xMax] [[[lindex $row_tiles 0] getBBox] yMax]]
}

# SPINE
lassign [dict get $row_box north] north_x0 north_y0 north_x1 north_y1
lassign [dict get $row_box south] south_x0 south_y0 south_x1 south_y1
set spine [expr {$north_y0 - $south_y1}]
utl::info FLW 983 [format "Spine %.2f um high, from %.2f to %.2f um." [um $spine] [um $south_y1] [um $north_y0]]
if {$spine < round(40 * $dbu) || $spine > round(50 * $dbu)} {
  fail [format "The rows are %.2f um apart, not a spine of about 45 um." [um $spine]]
}
if {$north_x0 != $south_x0 || $north_x1 != $south_x1} {
  fail "The north and south rows do not stand one above the other."
}

# DIE EDGES
utl::info FLW 988 [format "Tiles stand %.2f um from the west edge, %.2f um from the east, %.2f um from the north and %.2f um from the south." \
  [um [expr {min($north_x0, $south_x0) - [$die xMin]}]] [um [expr {[$die xMax] - max($north_x1, $south_x1)}]] \
  [um [expr {[$die yMax] - $north_y1}]] [um [expr {$south_y0 - [$die yMin]}]]]

# PINS
# Clocks, resets, ingest, APB and test inputs enter at the west end of the spine. The image stream,
# done and the scan outputs leave at its east end.
set west_patterns {clk rst_n pclk presetn ingest_* apb_* scan_en test_mode scan_in*}
set east_patterns {image_* done scan_out*}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set side ""
  foreach pattern $west_patterns {
    if {[string match $pattern $name]} {
      set side west
    }
  }
  foreach pattern $east_patterns {
    if {[string match $pattern $name]} {
      set side east
    }
  }
  if {$side eq ""} {
    fail "Port $name belongs to no edge."
    continue
  }
  set edge_x [expr {$side eq "west" ? [$die xMin] : [$die xMax]}]
  foreach pin [$port getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] != $edge_x && [$box xMax] != $edge_x} {
      fail "Port $name is not on the $side edge."
    }
    if {[$box yMin] < $south_y1 || [$box yMax] > $north_y0} {
      fail "Port $name lies outside the spine band."
    }
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        fail "Port $name is on [[$box getTechLayer] getName], above M7."
      }
    }
  }
}

# ROUTING LAYERS
# Signals stop at M7, and M8 and M9 carry power only.
if {[$block getMaxRoutingLayer] > 7} {
  fail "The flow routes signals up to level [$block getMaxRoutingLayer], above M7."
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  set high {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    lappend high [odb::dbWirePath_layer_get $path]
    while {[$paths getNextShape $piece]} {
      lappend high [odb::dbWirePathShape_layer_get $piece]
    }
  }
  foreach layer [lsort -unique $high] {
    if {[$layer getRoutingLevel] > 7} {
      fail "Net [$net getName] is routed on [$layer getName]."
    }
  }
}

# SPINE UTILIZATION
set spine_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr spine_area [expr {[$box dx] * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "sart_tile" && [$inst isPlaced]} {
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
utl::info FLW 984 [format "Spine rows %.0f um2, placed cells %.0f um2, utilization %.1f %%." \
  [expr {$spine_area / double($dbu * $dbu)}] [expr {$cell_area / double($dbu * $dbu)}] \
  [expr {100.0 * $cell_area / $spine_area}]]

# SCAN CHAINS
# Five chains of the top's own (32 to 36), and tile i's chain j as the top's chain 4 i + j.
source [file join [file dirname [info script]] scan_chains.tcl]
set through_tiles {}
for {set tile 0} {$tile < 8} {incr tile} {
  for {set chain 0} {$chain < 4} {incr chain} {
    lappend through_tiles [list [expr {4 * $tile + $chain}] "u_tile\\\[$tile\\\]" $chain]
  }
}
lassign [check_chains 5 $through_tiles] problems summary
foreach problem [lrange $problems 0 9] {
  fail $problem
}
utl::info FLW 989 "Scan chains: $summary, [llength $problems] problems."

if {$failures ne {}} {
  utl::error FLW 985 "Floorplan check failed: [llength $failures] findings."
}
utl::info FLW 986 "Floorplan check passed."
