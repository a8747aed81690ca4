source [file join [file dirname [info script]] .. pre_cts.tcl]

# TILE CLOCK PINS
# The tree builder balances a hardened block by its own rules, which here put up to 2.7 ns of delay
# chains in front of the tiles. The tile clock pins leave its net for clk_tiles, which post_cts.tcl
# drives from a spine branch of its own.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set tile_net [odb::dbNet_create $block clk_tiles]
$tile_net setSigType CLOCK

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sart_tile"} {
    continue
  }
  set term [$inst findITerm clk]
  $term disconnect
  $term connect $tile_net
  incr moved
}
utl::info FLW 940 "$moved tile clock pins moved to clk_tiles."
