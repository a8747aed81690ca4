read_db $::env(SOURCE_DB)
set db [ord::get_db]
set wanted_percent $::env(SLVT_PERCENT)

set cells {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    lappend cells $inst
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}

# LVT and RVT cells take their SLVT twins, of the same footprint, until the share is reached.
set wanted [expr {int(ceil($wanted_percent * [llength $cells] / 100.0))}]
foreach inst $cells {
  if {$slvt >= $wanted} {
    break
  }
  if {[regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr slvt
    }
  }
}
if {$slvt < $wanted} {
  error "only $slvt of [llength $cells] cells are SLVT, short of $wanted_percent %"
}
puts "$slvt of [llength $cells] cells are SLVT"
write_db $::env(CASE_DB)
