source [file join [file dirname [info script]] .. scan_stitch.tcl]

# SCAN OUTPUT GATES
# A chain's last flop has no reset, so its scan output would be unknown after reset in functional
# mode. Each scan output port is driven through an AND with scan_en instead, which holds it at 0
# outside shift, as the RTL's tie does.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 926 "scan_en has no net to gate the scan outputs with."
}

set gated 0
foreach port [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$port getName]]} {
    continue
  }
  set chain_net [$port getNet]
  if {$chain_net eq "NULL"} {
    utl::error FLW 927 "[$port getName] is not driven."
  }
  set index [string trim [string range [$port getName] 8 end] {[]}]
  set port_net [odb::dbNet_create $block scannet_gated$index]
  $port disconnect
  $port connect $port_net
  set gate [odb::dbInst_create $block $gate_master scangate_out$index]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $port_net
  place_beside_port $gate $port
  incr gated
}
utl::info FLW 928 "$gated scan outputs gated with scan_en."
