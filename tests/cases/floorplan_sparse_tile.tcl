read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Every other standard cell is removed, which takes the utilization well below its window.
set removed 0
set keep 1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set keep [expr {!$keep}]
  if {!$keep} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  error "no standard cell was removed"
}
puts "$removed cells removed"
write_db $::env(CASE_DB)
