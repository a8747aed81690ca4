# MACRO ROWS
# Seen with the spine edge at the bottom: ray banks in a row above a band for the port registers,
# the lanes above them, then the image row and, flush with the far edge, the column-reciprocal row.
# Each row is made of back-to-back pairs (R0 with its pins on the left, MY with its pins on the right),
# so that every pin column faces a channel that runs down to the lanes. Sorted by name, the two
# macros of one lane pair, image bank or reciprocal buffer stand together.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set track_pitch [[[ord::get_db_tech] findLayer M4] getPitch]

proc macros_of {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set ray_banks [macros_of fakeregfile_128x64]
set image_banks [macros_of fakeram_256x64 *u_image*]
set recip_banks [macros_of fakeram_256x64 *u_recip*]

set memory_count [llength [macros_of fakeram_256x64]]
if {[llength $image_banks] != 4 || [llength $recip_banks] != 4 || $memory_count != 8} {
  utl::error FLW 920 "Expected 4 image and 4 reciprocal 256x64 macros, found [llength $image_banks] and\
    [llength $recip_banks] of $memory_count."
}
if {[llength $ray_banks] == 0 || [llength $ray_banks] % 2 != 0} {
  utl::error FLW 921 "Expected an even number of ray banks, found [llength $ray_banks]."
}

# Pairs stand with equal channels between them and at both ends of the row.
# Origins go on the site grid across and on the M4 tracks up, so that the macro pins meet the tracks.
proc place_row {names y_um} {
  upvar dbu dbu core core site_width site_width track_pitch track_pitch
  set master [[[ord::get_db_block] findInst [lindex $names 0]] getMaster]
  set width [$master getWidth]
  set pairs [expr {[llength $names] / 2}]
  set channel [expr {([$core dx] - 2 * $pairs * $width) / ($pairs + 1)}]
  set y [expr {int(floor($y_um * $dbu / $track_pitch)) * $track_pitch}]

  for {set pair 0} {$pair < $pairs} {incr pair} {
    set x [expr {[$core xMin] + ($pair + 1) * $channel + 2 * $pair * $width}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    place_macro -macro_name [lindex $names [expr {2 * $pair}]] -exact \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -orientation R0
    place_macro -macro_name [lindex $names [expr {2 * $pair + 1}]] -exact \
      -location [list [expr {double($x + $width) / $dbu}] [expr {double($y) / $dbu}]] -orientation MY
  }
}

# The ray banks stand 24 placement rows above the core edge, which leaves the port registers a band.
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set memory_height [expr {[[[$block findInst [lindex $image_banks 0]] getMaster] getHeight] / double($dbu)}]
set port_band 6.48

# The reciprocal macros have M4 pins on their bottom edge, which stood too close to the image macros'
# obstructions when the two rows abutted (four spacing markers after routing). The rows are 1.08 um
# apart.
set row_gap 1.08

place_row $ray_banks [expr {$core_bottom + $port_band}]
place_row $recip_banks [expr {$core_top - $memory_height}]
place_row $image_banks [expr {$core_top - 2 * $memory_height - $row_gap}]
