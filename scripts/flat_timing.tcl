set top sart
set tile sart_tile
source [file join [file dirname [info script]] report.tcl]

proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

foreach name {CORNER MODE SDC_FILE LIB_FILES TOP_NETLIST TILE_NETLIST} {
  if {[setting $name] eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set label "$top [setting MODE] [setting CORNER]"

# LIBERTY AND NETLISTS
# The tile's own Liberty model is never read: its instances must resolve to its netlist. The tile's
# netlist comes last because the last definition of a module wins over a stub in the top's netlist.
foreach library [setting LIB_FILES] {
  read_liberty $library
}
read_verilog [setting TOP_NETLIST]
read_verilog [setting TILE_NETLIST]
link_design $top

# LINKING
# The linker makes a black box of any cell that no Liberty file holds. One without connections
# (tap, fill, decap) carries no path and is only counted.
set unlinked {}
set physical 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} {
    continue
  }
  set pins [$inst pin_iterator]
  if {[$pins has_next]} {
    lappend unlinked $inst
  } else {
    incr physical
  }
  $pins finish
}
foreach inst [lrange $unlinked 0 9] {
  puts "     unlinked [get_full_name $inst] ([get_property $inst ref_name])"
}
report [expr {[llength $unlinked] == 0}] "$label: [llength $unlinked] unlinked cells, $physical unconnected physical cells"

set tiles [get_cells -quiet -filter "ref_name == $tile" *]
set flat {}
foreach inst $tiles {
  set children [$inst child_iterator]
  if {[$children has_next]} {
    lappend flat $inst
  }
  $children finish
}
report [expr {[llength $tiles] > 0 && [llength $flat] == [llength $tiles]}] \
  "$label: [llength $flat] of [llength $tiles] instances of $tile linked to its netlist"

# PARASITICS
set top_spef [setting TOP_SPEF]
set tile_spef [setting TILE_SPEF]
if {($top_spef eq "") != ($tile_spef eq "")} {
  report 0 "$label: TOP_SPEF and TILE_SPEF must be given together"
} elseif {$top_spef ne ""} {
  read_spef $top_spef
  foreach inst $flat {
    read_spef -path [get_full_name $inst] $tile_spef
  }

  # A driver with no load has no wire to extract, so it is counted apart.
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set partial_list [string first "\nFound " $annotation]
  if {![regexp {^Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {^\nFound (\d+) partially unannotated drivers} [string range $annotation $partial_list end] -> partial]} {
    report 0 "$label: report_parasitic_annotation could not be read"
  } else {
    set loaded {}
    foreach line [lrange [split [string range $annotation 0 $partial_list] \n] 1 end] {
      set name [string trim $line]
      if {$name eq ""} {
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        lappend loaded $name
        continue
      }
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        if {[[$connected next] is_load]} {
          lappend loaded $name
          break
        }
      }
      $connected finish
    }
    foreach name [lrange $loaded 0 9] {
      puts "     unannotated $name"
    }
    report [expr {[llength $loaded] == 0 && $partial == 0}] \
      "$label: [llength $loaded] unannotated drivers with loads, $partial partly annotated,\
      [expr {$unannotated - [llength $loaded]}] without loads"
  }
} else {
  puts "     $label: no SPEF given, wires are not timed"
}

# CONSTRAINTS
# With a built tree the SDC's port delays count from the mean clock arrival, which needs
# propagated clocks while it is read. IDEAL_CLOCKS serves a netlist from before clock tree synthesis.
set ideal [expr {[setting IDEAL_CLOCKS] eq "1"}]
if {!$ideal} {
  set clock_tree_built 1
}

# PORT BUDGET REFERENCE
# The port budgets count from the mean clock arrival at the top's registers, as the top's sign-off
# takes it. Flat, that mean would take in every register inside the tiles (about 30 ps later at SS in
# r17), so at_mean_arrival gives the register that the top's sign-off names for each clock instead.
if {!$ideal} {
  set references [dict create]
  if {[setting REFERENCE_FACTS] eq "" || ![file exists [setting REFERENCE_FACTS]]} {
    puts "FAIL $label: no sign-off timing facts at '[setting REFERENCE_FACTS]' for the port budgets' reference"
    exit 1
  }
  set channel [open [setting REFERENCE_FACTS]]
  foreach row [split [read $channel] \n] {
    set fields [split $row \t]
    if {[lindex $fields 0] eq "reference"} {
      dict set references [lindex $fields 1] [lindex $fields 2]
    }
  }
  close $channel
  if {[dict size $references] == 0} {
    puts "FAIL $label: [setting REFERENCE_FACTS] names no reference register"
    exit 1
  }
  puts "     $label: port budgets count from [join [dict values $references] {, }]"

  rename ::source ::flat_source
  proc ::source {args} {
    set result [uplevel 1 [list ::flat_source {*}$args]]
    if {[file tail [lindex $args end]] eq "sdc.tcl"} {
      proc ::at_mean_arrival {clock} {
        if {![dict exists $::references $clock]} {
          error "the top's sign-off names no reference register for $clock"
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} [dict get $::references $clock]]]
        if {[llength $pin] != 1} {
          error "the reference register [dict get $::references $clock] is not in the flat netlist"
        }
        return [list -clock $clock -reference_pin $pin]
      }
    }
    return $result
  }
}
read_sdc [setting SDC_FILE]
if {!$ideal} {
  rename ::source ""
  rename ::flat_source ::source
  set_propagated_clock [all_clocks]
}

# WORST PATHS
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1

# SLACK
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  if {$slack > 1e20} {
    report 0 "$label: no constrained $check path"
    continue
  }
  report [expr {$slack >= 0.0 && $violations == 0}] \
    [format "%s: worst %s slack %.1f ps, %d violating endpoints" $label $check $slack $violations]
}

if {$failures > 0} {
  puts "flat_timing $label: $failures failures"
  exit 1
}
puts "flat_timing $label: pass"
