# Scan chains are stitched once global placement has spread the flops, and the repair and legalization
# steps that follow buffer and place the new nets. SCAN_DOMAINS holds one triple per clock port: the
# port, the index of its first chain and its chain count, for example {clk 32 4 pclk 36 1}.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# Each scan flop's clock is traced back through clock gates and buffers to a clock port.
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin getIoType] eq "OUTPUT"} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port_of [$inst findITerm CLK]]
  if {$port eq ""} {
    utl::error FLW 920 "Scan flop [$inst getName] has no clock port behind its clock pin."
  }
  dict lappend domains $port $inst
}

# ORDER
# A domain's flops are cut into horizontal stripes of equal count, one a chain, from south to north.
# Inside a stripe the flops behind one clock gate follow each other, because the tree builder balances
# gated branches against each other only coarsely, and every step between two branches is a hold path
# across their skew. The groups go west to east by their mean x, and each group runs in columns 4 um
# wide, up one column and down the next.
set column_width [expr {4 * $dbu}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc stripe_order {flops column_width} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ranked {}
  dict for {clock members} $groups {
    set sum 0
    foreach inst $members {
      incr sum [lindex [centre $inst] 0]
    }
    lappend ranked [list [expr {$sum / [llength $members]}] $clock]
  }
  set ordered {}
  foreach group [lsort -integer -index 0 $ranked] {
    set keyed {}
    foreach inst [dict get $groups [lindex $group 1]] {
      lassign [centre $inst] x y
      set column [expr {$x / $column_width}]
      lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

# A synchronizer's first stage (meta) goes right ahead of its own second stage, so that no chain ends
# on it and its output reaches no other flop. Second stages are left out of the stripes and follow
# their first stage.
proc synchronizer_partners {flops} {
  set by_name [dict create]
  foreach inst $flops {
    dict set by_name [$inst getName] $inst
  }
  set partners [dict create]
  foreach inst $flops {
    if {![regexp {^(.*)\.meta\$} [$inst getName] -> prefix]} {
      continue
    }
    set partner ""
    foreach stage {q synced} {
      foreach name [dict keys $by_name] {
        if {[string first "$prefix.$stage\$" $name] == 0} {
          set partner [dict get $by_name $name]
        }
      }
    }
    if {$partner eq ""} {
      utl::error FLW 921 "Synchronizer stage [$inst getName] has no second stage in its domain."
    }
    dict set partners $inst $partner
  }
  return $partners
}

# STITCH
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# A port buffer goes on the core's edge nearest its pin, and legalization places it on a row.
proc place_beside_port {inst port} {
  set core [[ord::get_db_block] getCoreArea]
  set pin [$port getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tclock\tlength\tfirst\tlast"

foreach {port first_chain chain_count} $::env(SCAN_DOMAINS) {
  if {![dict exists $domains $port]} {
    utl::error FLW 922 "No scan flop is clocked from $port."
  }
  set flops [dict get $domains $port]
  dict unset domains $port
  set partners [synchronizer_partners $flops]
  set second_stages [dict values $partners]

  set by_height {}
  foreach inst $flops {
    if {$inst ni $second_stages} {
      lappend by_height [list [lindex [centre $inst] 1] $inst]
    }
  }
  set by_height [lsort -integer -index 0 $by_height]
  set total [llength $by_height]

  for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
    set start [expr {$stripe * $total / $chain_count}]
    set end [expr {($stripe + 1) * $total / $chain_count - 1}]
    set members {}
    foreach item [lrange $by_height $start $end] {
      lappend members [lindex $item 1]
    }
    set chain {}
    foreach inst [stripe_order $members $column_width] {
      lappend chain $inst
      if {[dict exists $partners $inst]} {
        lappend chain [dict get $partners $inst]
      }
    }

    set index [expr {$first_chain + $stripe}]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 923 "Chain $index has no scan_in or scan_out port."
    }

    # Each scan port gets a buffer of its own, as every other port has.
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $port_net
    }
    set previous [odb::dbNet_create $block scannet_in$index]
    set buffer [odb::dbInst_create $block $port_buffer scanbuf_in$index]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $previous
    place_beside_port $buffer $scan_in
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The output port was tied low in the RTL. Its tie cell goes, and the last flop drives it.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      foreach pin [$tied getITerms] {
        set driver [$pin getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
          $pin disconnect
          if {[llength [$driver getITerms]] > 0 && [[$driver findITerm [[$pin getMTerm] getName]] getNet] eq "NULL"} {
            set used 0
            foreach other [$driver getITerms] {
              if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
                set used 1
              }
            }
            if {!$used} {
              odb::dbInst_destroy $driver
            }
          }
        }
      }
      if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    set port_net [odb::dbNet_create $block scannet_out$index]
    set buffer [odb::dbInst_create $block $port_buffer scanbuf_out$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    place_beside_port $buffer $scan_out

    puts $report "$index\t$port\t[llength $chain]\t[[lindex $chain 0] getName]\t[[lindex $chain end] getName]"
    utl::info FLW 924 "Scan chain $index ($port): [llength $chain] flops."
  }
}
close $report

if {[dict size $domains] > 0} {
  utl::error FLW 925 "Scan flops on clocks without chains: [dict keys $domains]"
}
