set top sart
set tile sart_tile
source [file join [file dirname [info script]] report.tcl]

proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

proc stop {text} {
  puts "FAIL $text"
  exit 1
}

set view [setting VIEW]
set files {SDC_FILE LIB_FILES TOP_NETLIST TOP_SPEF}
switch -- $view {
  flat {
    lappend files TILE_NETLIST TILE_SPEF
  }
  hier {
    lappend files TILE_LIB
  }
  default {
    stop "boundary_correlation: VIEW must be flat or hier, not '$view'"
  }
}
foreach name [concat CORNER PATHS_FILE $files [expr {$view eq "hier" ? "TABLE_FILE" : ""}]] {
  if {[setting $name] eq ""} {
    stop "boundary_correlation $view: $name is not set"
  }
}
foreach name $files {
  foreach file [setting $name] {
    if {![file readable $file]} {
      stop "boundary_correlation $view: $name $file is missing"
    }
  }
}

# Setup is compared at the slow corner and hold at the fast one.
set corner [setting CORNER]
if {![dict exists {slow max fast min} $corner]} {
  stop "boundary_correlation $view: CORNER must be slow or fast, not '$corner'"
}
set min_max [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $min_max]
set path_count [expr {[setting PATH_COUNT] eq "" ? 20 : [setting PATH_COUNT]}]
set tolerance_ps [expr {[setting TOLERANCE_PS] eq "" ? 2.0 : [setting TOLERANCE_PS]}]
set label "$top $corner $check $view"

# LIBERTY AND NETLISTS
# The hierarchical view resolves each tile to its Liberty model. The flat view never reads that
# model, and reads the tile's netlist last, so that its module wins over the top's.
foreach library [setting LIB_FILES] {
  read_liberty $library
}
if {$view eq "hier"} {
  read_liberty [setting TILE_LIB]
}
read_verilog [setting TOP_NETLIST]
if {$view eq "flat"} {
  read_verilog [setting TILE_NETLIST]
}
link_design $top

# LINKING
# A cell without connections (tap, fill, decap) carries no path and is left out.
set unlinked {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} {
    continue
  }
  set pins [$inst pin_iterator]
  if {[$pins has_next]} {
    lappend unlinked $inst
  }
  $pins finish
}
foreach inst [lrange $unlinked 0 9] {
  puts "     unlinked [get_full_name $inst] ([get_property $inst ref_name])"
}
report [expr {[llength $unlinked] == 0}] "$label: [llength $unlinked] unlinked cells"

set tiles [get_cells -quiet -filter "ref_name == $tile" *]
set resolved 0
foreach inst $tiles {
  set children [$inst child_iterator]
  if {[$children has_next] == ($view eq "flat")} {
    incr resolved
  }
  $children finish
}
set resolution [dict get {flat "its netlist" hier "its Liberty model"} $view]
report [expr {[llength $tiles] > 0 && $resolved == [llength $tiles]}] \
  "$label: $resolved of [llength $tiles] instances of $tile resolved to $resolution"

# PARASITICS
# A driver with no load has no wire to extract, so it is left out.
read_spef [setting TOP_SPEF]
if {$view eq "flat"} {
  foreach inst $tiles {
    read_spef -path [get_full_name $inst] [setting TILE_SPEF]
  }
}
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
    "$label: [llength $loaded] unannotated drivers with loads, $partial partly annotated"
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival of the built tree, as in sign-off.
set clock_tree_built 1
read_sdc [setting SDC_FILE]
set_propagated_clock [all_clocks]

# PATH FIGURES
# A path end lives only until the next search, so its figures are taken at once. Times are in ps.
# The tile pin's arrival is that of the tile-side cell pin next to it in the flat view, where the
# pin itself is hierarchical.
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc table_entry {figures key} {
  if {![dict exists $figures $key] || [dict get $figures $key] eq ""} {
    return "--"
  }
  return [dict get $figures $key]
}

proc tile_of {name} {
  if {[regexp {^(u_tile\[\d+\])/} $name -> inst]} {
    return $inst
  }
  return ""
}

# The data path's pins from its startpoint on, each with its arrival.
proc path_pins {path_end} {
  set pins {}
  foreach point [get_property $path_end points] {
    lappend pins [list [get_full_name [$point pin]] [$point arrival]]
  }
  return $pins
}

proc path_figures {path_end tile_pin} {
  set figures [dict create slack [ps [$path_end slack]] margin [ps [$path_end margin]] \
    data [ps [$path_end data_arrival_time]] end [get_full_name [$path_end pin]] \
    start [get_full_name [get_property $path_end startpoint]] arrival "" boundary ""]
  set tile_inst [tile_of $tile_pin]
  set previous ""
  foreach pin_arrival [path_pins $path_end] {
    lassign $pin_arrival name arrival
    if {$name eq $tile_pin} {
      dict set figures arrival [ps $arrival]
      dict set figures boundary $name
      break
    }
    if {$previous ne "" && ([tile_of $previous] eq $tile_inst) != ([tile_of $name] eq $tile_inst)} {
      if {[tile_of $name] eq $tile_inst} {
        dict set figures arrival [ps $arrival]
        dict set figures boundary $name
      } else {
        dict set figures arrival [ps $previous_arrival]
        dict set figures boundary $previous
      }
      break
    }
    set previous $name
    set previous_arrival $arrival
  }
  return $figures
}

proc pin_slew {name} {
  global min_max
  if {$name eq ""} {
    return ""
  }
  return [format %.1f [get_property [get_pins $name] slew_$min_max]]
}

# A path end gives no launch clock latency and no common path pessimism removal, so the clock
# figures are read from the report, where the launch clock comes before the data arrival.
proc clock_figures {query} {
  with_output_to_variable text [list report_checks {*}$query -format full -digits 3]
  set figures [dict create launch "" capture "" crpr ""]
  set side launch
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      set side capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> value]} {
      dict set figures $side [format %.1f $value]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      dict set figures crpr [format %.1f $value]
    }
  }
  return $figures
}

# In the flat view the tile's clock pin is hierarchical, and the transition is read at the first
# cell pin inside the tile.
proc clock_pin_slew {tile_inst} {
  global view min_max
  set pin [get_pins $tile_inst/clk]
  if {$view eq "flat"} {
    set pin ""
    foreach load [get_pins -of_objects [get_nets $tile_inst/clk]] {
      if {[$load is_leaf] && [$load is_load]} {
        set pin $load
        break
      }
    }
  }
  if {$pin eq ""} {
    return ""
  }
  return [format %.1f [get_property $pin slew_${min_max}_rise]]
}

# The boundary pin that a data path crosses, between the cell pins on either side of it. The net of
# the tile-side pin bears the port's name in the tile's netlist, unless the port is renamed by an
# assignment, and then the top-side net must reach the tile by a single pin.
proc crossed_pin {inside outside} {
  set tile_inst [tile_of $inside]
  set pin [get_pins -quiet [get_full_name [get_nets -of_objects [get_pins $inside]]]]
  if {$pin ne "" && [tile_of [get_full_name $pin]] eq $tile_inst} {
    return [get_full_name $pin]
  }
  set found {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $outside]]] {
    if {[string match "$tile_inst/*" [get_full_name $pin]] && [$pin is_hierarchical]} {
      lappend found [get_full_name $pin]
    }
  }
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  return ""
}

proc measure {query tile_pin} {
  global min_max
  set query [concat -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 $query]
  set ends [find_timing_paths {*}$query]
  if {[llength $ends] == 0} {
    return {}
  }
  set figures [path_figures [lindex $ends 0] $tile_pin]
  set figures [dict merge $figures [clock_figures $query]]
  dict set figures slew [pin_slew [dict get $figures boundary]]
  dict set figures clock_slew [clock_pin_slew [tile_of $tile_pin]]
  return $figures
}

# A register is named by its cell in -from, since its startpoint is its output pin.
proc start_object {name} {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return $port
  }
  return [get_cells [file dirname $name]]
}

proc end_object {name} {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return $port
  }
  return [get_pins $name]
}

if {$view eq "flat"} {
  # BOUNDARY PATHS
  # The worst path of each endpoint through the tiles' inputs (top to tile, captured inside a tile)
  # and outputs (tile to top, launched inside one), one row for each tile pin crossed. A path from
  # one tile to another would cross two pins, and none is taken.
  set tile_inputs [lsearch -all -inline -not [get_pins -filter "direction == input" u_tile*/*] */clk]
  set tile_outputs [get_pins -filter "direction == output" u_tile*/*]
  set rows {}
  foreach {direction through} [list in $tile_inputs out $tile_outputs] {
    set ends [find_timing_paths -path_delay $min_max -through $through -sort_by_slack \
      -group_path_count [expr {10 * $path_count}] -endpoint_path_count 1]
    set candidates {}
    foreach path_end $ends {
      set start [get_full_name [get_property $path_end startpoint]]
      set end [get_full_name [$path_end pin]]
      if {$direction eq "in"} {
        lassign [list $start $end] outside inside
      } else {
        lassign [list $end $start] outside inside
      }
      if {[tile_of $outside] ne "" || [tile_of $inside] eq ""} {
        continue
      }
      set previous ""
      set crossed ""
      foreach pin_arrival [path_pins $path_end] {
        set name [lindex $pin_arrival 0]
        if {$previous ne "" && [tile_of $previous] ne [tile_of $name]} {
          if {$direction eq "in"} {
            set crossed [crossed_pin $name $previous]
          } else {
            set crossed [crossed_pin $previous $name]
          }
          if {$crossed eq ""} {
            report 0 "$label: no tile pin found between $previous and $name"
          }
          break
        }
        set previous $name
      }
      if {$crossed ne "" && [lsearch -exact -index 1 $candidates $crossed] < 0} {
        lappend candidates [list $direction $crossed $start $end]
      }
      if {[llength $candidates] == $path_count} {
        break
      }
    }
    report [expr {[llength $candidates] > 0}] \
      "$label: [llength $candidates] tile pins on the worst $direction paths of [llength $ends] endpoints"
    lappend rows {*}$candidates
  }

  # FLAT FIGURES
  set channel [open [setting PATHS_FILE] w]
  foreach row $rows {
    lassign $row direction tile_pin start end
    set figures [measure [list -from [start_object $start] -through [get_pins $tile_pin] -to [end_object $end]] $tile_pin]
    if {$figures eq {}} {
      report 0 "$label: the path from $start through $tile_pin to $end is lost when timed alone"
      continue
    }
    puts $channel [list direction $direction pin $tile_pin flat $figures]
  }
  close $channel
} else {
  # MATCHING
  # Top to tile, the hierarchical path from the same start to the tile pin; tile to top, the path
  # through the tile pin to the same end.
  if {![file readable [setting PATHS_FILE]]} {
    stop "$label: no flat paths at [setting PATHS_FILE]"
  }
  set channel [open [setting PATHS_FILE]]
  set rows {}
  foreach line [split [read $channel] \n] {
    if {$line eq ""} {
      continue
    }
    set flat [dict get $line flat]
    set tile_pin [dict get $line pin]
    set start [dict get $flat start]
    set end [dict get $flat end]
    if {[dict get $line direction] eq "in"} {
      set query [list -from [start_object $start] -to [get_pins $tile_pin]]
    } else {
      set query [list -through [get_pins $tile_pin] -to [end_object $end]]
    }
    dict set line hier [measure $query $tile_pin]
    lappend rows $line
  }
  close $channel
  report [expr {[llength $rows] > 0}] "$label: [llength $rows] boundary paths read from the flat view"

  # VERDICT
  set optimistic 0
  set worst_difference ""
  foreach line $rows {
    set flat [dict get $line flat]
    set hier [dict get $line hier]
    set tile_pin [dict get $line pin]
    if {$hier eq {}} {
      report 0 "$label: $tile_pin has no hierarchical path to match the flat one from [dict get $flat start]"
      continue
    }
    set difference [expr {[dict get $hier slack] - [dict get $flat slack]}]
    if {$worst_difference eq "" || $difference > $worst_difference} {
      set worst_difference $difference
    }
    if {$difference > $tolerance_ps} {
      incr optimistic
      report 0 [format "%s: %s hierarchical slack %.1f ps is %.1f ps better than flat %.1f ps" \
        $label $tile_pin [dict get $hier slack] $difference [dict get $flat slack]]
    }
  }
  if {$worst_difference ne ""} {
    report [expr {$optimistic == 0}] [format "%s: %d of %d boundary paths more than %.1f ps better in the hierarchical view, at most %.1f ps" \
      $label $optimistic [llength $rows] $tolerance_ps $worst_difference]
  }

  # TABLE
  set title [format "%s at %s" [string totitle $check] [dict get {slow SS fast FF} $corner]]
  set channel [open [setting TABLE_FILE] w]
  puts $channel "$title\n[string repeat = [string length $title]]\n"
  puts $channel "The flat view times the top with the tile's netlist and SPEF in each instance, the\
    hierarchical view with the tile's model [file tail [setting TILE_LIB]]. Diff. is the hierarchical\
    slack less the flat one, so that a positive figure is optimism of the model. Launch and Capture are\
    the clock latencies at the registers, and at the tile's clock pin where the model stands for the\
    register. Pin and Pin slew are the data arrival and transition at the tile pin (flat: at the\
    tile-side cell pin next to it), End the data arrival at the capture, Check the setup or hold figure\
    of the capture, and Clock slew the transition at the tile's clock pin (flat: at the first cell\
    inside). Times are in ps.\n"
  foreach direction {in out} heading {"Top to tile" "Tile to top"} {
    puts $channel "$heading\n[string repeat - [string length $heading]]\n"
    set selected [lsearch -all -inline -index 1 -exact $rows $direction]
    if {[llength $selected] == 0} {
      puts $channel "No path.\n"
      continue
    }
    puts $channel ".. list-table::\n   :header-rows: 2\n"
    set header1 {"Tile pin" "Tile register" "Top end" "Slack" "" "" "Hierarchical" "" "" "" "" "" "" "" \
      "Flat" "" "" "" "" "" "" ""}
    set header2 {"" "" "" "Hier." "Flat" "Diff." "Launch" "Capture" "CRPR" "Check" "Pin" "Pin slew" "End" \
      "Clock slew" "Launch" "Capture" "CRPR" "Check" "Pin" "Pin slew" "End" "Clock slew"}
    foreach header [list $header1 $header2] {
      puts $channel "   * - [lindex $header 0]"
      foreach text [lrange $header 1 end] {
        puts $channel "     - $text"
      }
    }
    foreach line $selected {
      set flat [dict get $line flat]
      set hier [dict get $line hier]
      if {$direction eq "in"} {
        set register [dict get $flat end]
        set other [dict get $flat start]
      } else {
        set register [dict get $flat start]
        set other [dict get $flat end]
      }
      set difference [expr {$hier eq {} ? "--" : [format %.1f [expr {[dict get $hier slack] - [dict get $flat slack]}]]}]
      puts $channel "   * - ``[dict get $line pin]``"
      puts $channel "     - ``$register``"
      puts $channel "     - ``$other``"
      foreach text [list [table_entry $hier slack] [table_entry $flat slack] $difference] {
        puts $channel "     - $text"
      }
      foreach figures [list $hier $flat] {
        foreach key {launch capture crpr margin arrival slew data clock_slew} {
          puts $channel "     - [table_entry $figures $key]"
        }
      }
    }
    puts $channel ""
  }
  close $channel
}

# CLOCK PIN WINDOW
# Each tile view is written at one transition at the tile's clock pin, which its script sets: the
# slowest edge of the window at SS and the fastest at FF. A tile clock pin that the top drives more
# slowly at SS, or faster at FF, than its view assumes makes the view optimistic at that tile.
if {$view eq "hier"} {
  set view_script [setting TILE_VIEW_SCRIPT]
  if {![file readable $view_script]
      || ![regexp {set clock_pin_transition \[dict create ([^\]]*)\]} [read [open $view_script]] -> window]
      || ![dict exists $window $corner]} {
    report 0 "$label: no $corner clock pin transition in the view script '$view_script'"
  } else {
    set assumed [dict get $window $corner]
    set outside {}
    set slews {}
    foreach inst $tiles {
      set name [get_full_name $inst]
      set slew [clock_pin_slew $name]
      if {$slew eq ""} {
        report 0 "$label: no transition at $name/clk"
        continue
      }
      lappend slews $slew
      if {($min_max eq "max" && $slew > $assumed) || ($min_max eq "min" && $slew < $assumed)} {
        lappend outside "$name/clk $slew ps"
      }
    }
    set bound [dict get {max "at most" min "at least"} $min_max]
    if {[llength $slews] > 0} {
      set slews [lsort -real $slews]
      report [expr {[llength $outside] == 0 && [llength $slews] == [llength $tiles]}] \
        [format "%s: tile clock pins %s to %s ps, %s the view's %s ps%s" $label [lindex $slews 0] \
          [lindex $slews end] $bound $assumed [expr {[llength $outside] ? " ([join $outside {, }])" : ""}]]
    }
  }
}

if {$failures > 0} {
  puts "FAIL boundary_correlation $label: $failures failures"
  exit 1
}
puts "ok boundary_correlation $label"
