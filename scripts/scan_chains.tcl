# SCAN CHAINS
# Each chain is traced back from its scan_out port through buffers and inverters, flop by flop over
# SI, to its scan_in port. Every scan flop must lie on exactly one chain, and a chain that enters a
# hardened block must run straight through it, from scan_in to scan_out of the same index.
# check_chains takes the number of own chains and the list of {port_index instance block_index} of
# the chains through blocks, and returns the list of problems and a summary line.
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return $term
    }
  }
  return ""
}

# The input port that a net comes from through buffers, or nothing
proc buffered_from {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc trace_chain {scan_out} {
  set flops {}
  set net [$scan_out getNet]
  for {set steps 0} {$steps < 100000} {incr steps} {
    if {$net eq "NULL"} {
      return [list broken $flops "an unconnected net"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $flops ""]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list broken $flops "net [$net getName] without a driver"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[[$inst getMaster] isBlock]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $flops ""]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^AND2} $master] && [buffered_from [[$inst findITerm B] getNet]] eq "scan_en"} {
      # The top's output gate, which holds the port at 0 outside shift. Repair may swap its inputs.
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^AND2} $master] && [buffered_from [[$inst findITerm A] getNet]] eq "scan_en"} {
      set net [[$inst findITerm B] getNet]
    } else {
      return [list broken $flops "[$inst getName] ($master) in the chain"]
    }
  }
  return [list broken $flops "no scan_in within 100000 steps"]
}

proc check_chains {own_chains block_chains} {
  set block [ord::get_db_block]
  set problems {}
  set on_chain [dict create]
  set own_count 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    lassign [trace_chain $bterm] start flops reason
    set through_block [lsearch -index 0 -inline $block_chains $index]
    if {$through_block ne ""} {
      lassign $through_block - instance pin_index
      if {$start ne "$instance/scan_out\[$pin_index\]" || [llength $flops] > 0} {
        lappend problems "scan_out\[$index\] does not come straight from $instance/scan_out\[$pin_index\] ($start)"
      }
      set pin [[$block findInst $instance] findITerm "scan_in\[$pin_index\]"]
      set source ""
      foreach bterm_in [[$pin getNet] getBTerms] {
        set source [$bterm_in getName]
      }
      if {$source ne "scan_in\[$index\]"} {
        set source_net [$pin getNet]
        set driver [driver_of $source_net]
        while {$driver ne "" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
          set source_net [[[$driver getInst] findITerm A] getNet]
          set driver [driver_of $source_net]
          foreach bterm_in [$source_net getBTerms] {
            set source [$bterm_in getName]
          }
        }
      }
      if {$source ne "scan_in\[$index\]"} {
        lappend problems "$instance/scan_in\[$pin_index\] is not fed from scan_in\[$index\] ($source)"
      }
      continue
    }
    if {$start ne "scan_in\[$index\]"} {
      lappend problems "chain $index: [llength $flops] flops back from scan_out\[$index\], then $start $reason"
      continue
    }
    incr own_count
    foreach inst $flops {
      if {[dict exists $on_chain [$inst getName]]} {
        lappend problems "[$inst getName] lies on two chains"
      }
      dict set on_chain [$inst getName] $index
    }
    set last [lindex $flops 0]
    if {$last ne "" && [string match {*.meta$*} [$last getName]]} {
      lappend problems "chain $index ends on the synchronizer stage [$last getName]"
    }
    puts "     chain $index: [llength $flops] flops"
  }
  set flop_count 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flop_count
      if {![dict exists $on_chain [$inst getName]]} {
        lappend problems "[$inst getName] is on no chain"
      }
    }
  }
  if {$own_count != $own_chains} {
    lappend problems "$own_count own chains traced, $own_chains wanted"
  }
  return [list $problems "$flop_count scan flops on $own_count own chains, [llength $block_chains] chains through blocks"]
}
