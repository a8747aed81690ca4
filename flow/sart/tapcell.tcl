# SPINE ROWS
# Top cells belong in the spine. Rows outside the spine band, and those within the row halo of the
# tiles, are removed whole, so the channels and the die edges carry power straps and nothing else.
# Cut by tapcell instead, the rows beside the halo would leave stubs in the channels that no strap
# reaches.
source [file join [file dirname [info script]] spine.tcl]
set block [ord::get_db_block]
lassign [spine_band $block] spine_bottom spine_top

set dbu [$block getDbUnitsPerMicron]
set spine_bottom [expr {$spine_bottom + round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set spine_top [expr {$spine_top - round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 950 "Removed $removed rows outside the spine, kept [llength [$block getRows]]."

# TAPS
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
