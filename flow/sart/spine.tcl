# SPINE BAND
# The spine lies between the top edge of the south row of tiles (mirrored, MX) and the bottom edge of
# the north row. Returns {bottom top} in database units.
proc spine_band {block} {
  set die [$block getDieArea]
  set bottom [$die yMin]
  set top [$die yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sart_tile"} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set bottom [expr {max($bottom, [$box yMax])}]
    } else {
      set top [expr {min($top, [$box yMin])}]
    }
  }
  return [list $bottom $top]
}
