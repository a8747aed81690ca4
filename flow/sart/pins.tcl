# PIN ORDER
# West edge, from north to south: APB with its clock and reset, clk and rst_n, the ingest stream, then
# the test inputs. East edge, from north to south: the image stream, done, then the scan outputs.
set west_groups {apb_* pclk presetn clk rst_n ingest_* scan_en test_mode scan_in*}
set east_groups {image_* done scan_out*}

set placed {}

proc claim_ports {patterns} {
  upvar placed placed
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach port [get_ports -quiet $pattern] {
      set name [get_name $port]
      if {![dict exists $placed $name]} {
        dict set placed $name 1
        lappend matches $name
      }
    }
    if {$matches eq {}} {
      utl::error FLW 940 "No top port matches $pattern."
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  return $names
}

set west_pins [claim_ports $west_groups]
set east_pins [claim_ports $east_groups]

set unplaced {}
foreach port [get_ports *] {
  if {![dict exists $placed [get_name $port]]} {
    lappend unplaced [get_name $port]
  }
}
if {$unplaced ne {}} {
  utl::error FLW 941 "Top ports without a place on the spine ends: $unplaced"
}

# SPINE BAND
source [file join [file dirname [info script]] spine.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign [spine_band $block] spine_bottom spine_top

# SLOTS ON M4 TRACKS
# Each edge's pins are spread evenly over the band, 1 um clear of the tile corners, and at least two
# tracks apart.
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_pitch
set band_low [expr {$spine_bottom + $dbu}]
set band_high [expr {$spine_top - $dbu}]
set band_tracks [expr {($band_high - $band_low) / $track_pitch}]

proc place_edge {names x} {
  upvar band_low band_low band_tracks band_tracks track_origin track_origin track_pitch track_pitch dbu dbu
  set step [expr {max(2, $band_tracks / [llength $names])}]
  if {$step * ([llength $names] - 1) > $band_tracks} {
    utl::error FLW 942 "[llength $names] pins do not fit the spine band of $band_tracks M4 tracks."
  }
  set first [expr {($band_low - $track_origin + $track_pitch - 1) / $track_pitch}]
  set first [expr {$first + ($band_tracks - $step * ([llength $names] - 1)) / 2}]
  set track [expr {$first + $step * ([llength $names] - 1)}]
  foreach name $names {
    set y [expr {double($track_origin + $track * $track_pitch) / $dbu}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.24 0.024} -force_to_die_boundary
    incr track -$step
  }
  utl::info FLW 943 "[llength $names] pins every $step M4 tracks at x = $x um."
}

place_edge $west_pins [expr {double([$die xMin]) / $dbu}]
place_edge $east_pins [expr {double([$die xMax]) / $dbu}]
