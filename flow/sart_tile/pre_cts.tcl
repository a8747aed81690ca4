source [file join [file dirname [info script]] .. pre_cts.tcl]

# SRAM CLOCK PINS
# The memories' clock pins leave the tree builder's net for clk_sram, which post_cts.tcl drives from a
# branch of its own, clocked ahead of the registers.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set sram_net [odb::dbNet_create $block clk_sram]
$sram_net setSigType CLOCK

set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term getNet] eq $clock_net} {
      $term disconnect
      $term connect $sram_net
      incr moved
    }
  }
}
utl::info FLW 930 "$moved SRAM clock pins moved to clk_sram."
