read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set shift [expr {round($::env(SHIFT_UM) * [$block getDbUnitsPerMicron])}]

# Columns 1 to 3 of both rows move east, so that the channel after column 0 widens and the rows
# stay one above the other.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sart_tile" && [regexp {\[([1-35-7])\\?\]$} [$inst getName]]} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus $status
    incr moved
  }
}
if {$moved != 6} {
  error "moved $moved tiles, expected 6"
}
write_db $::env(CASE_DB)
