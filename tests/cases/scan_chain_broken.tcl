# One scan flop of the tile takes its SI from its own QN, which leaves it off every chain and cuts the
# chain it was on.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect [[$inst findITerm QN] getNet]
    puts "scan_chain_broken: [$inst getName] shifts from its own QN"
    break
  }
}
write_db $::env(CASE_DB)
