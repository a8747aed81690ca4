set cell_name $::env(VIEW_CELL)
set tolerance_ps $::env(TOLERANCE_PS)
set facts_file [file join $::env(SIGNOFF_DIR) timing $::env(MODE) $::env(CORNER) sta.tsv]

# SIGN-OFF FIGURES
# Sign-off's timing facts hold the worst path of every endpoint (slack in ns, endpoint, startpoint)
# and the reference register of each clock's port budgets.
if {![file exists $facts_file]} {
  puts "FAIL compare_top_view: no sign-off timing at $facts_file"
  exit 1
}
set channel [open $facts_file]
set rows [split [read $channel] \n]
close $channel

set signoff_slack [dict create]
set reference [dict create]
set complete 0
foreach row $rows {
  set fields [split $row \t]
  switch -- [lindex $fields 0] {
    slack {
      lassign $fields - side role at_port value end start
      set side [expr {$side eq "max" ? "setup" : "hold"}]
      set slack_ps [expr {1000.0 * $value}]
      foreach pin [list $end $start] {
        if {![dict exists $signoff_slack "$pin $side"] || $slack_ps < [dict get $signoff_slack "$pin $side"]} {
          dict set signoff_slack "$pin $side" $slack_ps
        }
      }
    }
    reference {
      lassign $fields - clock pin
      dict set reference $clock $pin
    }
    end {
      set complete 1
    }
  }
}
if {!$complete} {
  puts "FAIL compare_top_view: $facts_file is cut off"
  exit 1
}

# VIEW
# The setup view is read for max paths and the hold view for min paths, as chip integration reads them.
source [file join [file dirname [info script]] .. flow view_ports.tcl]
foreach library $::env(DESIGN_LIBS) {
  read_liberty $library
}
read_liberty -max $::env(VIEW_LIB)
read_liberty -min $::env(VIEW_HOLD_LIB)
if {[catch {link_view_wrapper [library_name $::env(VIEW_LIB)] $cell_name $::env(WORK_DIR)} message]} {
  puts "FAIL compare_top_view: $message"
  exit 1
}
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set view_slack [port_slacks $::env(PORTS)]

# REFERENCE ARRIVAL
# Taken on sign-off's own netlist and parasitics under the same SDC, at the register that sign-off names.
read_verilog [file join $::env(SIGNOFF_DIR) layout final.v]
link_design $::env(DESIGN)
set spef [file join $::env(SIGNOFF_DIR) parasitics $::env(CORNER).spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
set ::clock_arrival::referenced {}
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[catch {reference_arrivals $reference} arrival]} {
  puts "FAIL compare_top_view: $arrival"
  exit 1
}
dict for {clock pin_name} $reference {
  puts [format "reference %s %s: early %.2f ps, late %.2f ps" $clock $pin_name \
    [dict get $arrival "$clock early"] [dict get $arrival "$clock late"]]
}

# COMPARISON
# The view's slack at a port is its worst path, and sign-off's is that of the paths that it lists
# as the worst of their endpoints, which can only be worse than the port's own worst. A view that
# reads better than sign-off at a port is therefore a view that is wrong there.
set failures 0
set compared 0
set unread 0
set groups [dict create]
puts [format "%-20s %-6s %-6s %10s %10s %8s" port check clock view_ps signoff_ps diff_ps]
foreach pattern $::env(PORTS) {
  foreach name [lsort -dictionary [dict keys $view_slack]] {
    lassign $name name check
    if {![string match $pattern $name]} continue
    # An input that the block never reads has no path in the view or in sign-off, and is listed only.
    if {[dict get $view_slack "$name $check"] eq ""} {
      if {[dict exists $signoff_slack "$name $check"]} {
        puts "FAIL $name $check: the view times no path at this port, where sign-off times one"
        incr failures
      } else {
        puts "none $name $check: no path in the view or in sign-off"
        incr unread
      }
      continue
    }
    lassign [dict get $view_slack "$name $check"] input clock slack
    if {![dict exists $arrival "$clock early"]} {
      puts "FAIL $name $check: sign-off names no reference register for $clock"
      incr failures
      continue
    }
    set slack [moved_slack $input $check $clock $slack $arrival]
    if {![dict exists $signoff_slack "$name $check"]} continue
    set signoff [dict get $signoff_slack "$name $check"]
    set difference [expr {$slack - $signoff}]
    dict incr groups "$pattern $check"
    incr compared
    set line [format "%-20s %-6s %-6s %10.2f %10.2f %8.2f" $name $check $clock $slack $signoff $difference]
    if {$difference > $tolerance_ps} {
      puts "FAIL $line"
      incr failures
    } else {
      puts "ok   $line"
    }
  }
}

# Every port group must meet sign-off's figures at some port.
foreach pattern $::env(PORTS) {
  foreach check {setup hold} {
    if {![dict exists $groups "$pattern $check"]} {
      puts "FAIL $pattern $check: sign-off lists no path at these ports"
      incr failures
    }
  }
}

if {$failures > 0} {
  puts "FAIL compare_top_view: $failures of the comparisons fail; the view reads better than sign-off by more than $tolerance_ps ps or could not be compared ($compared compared, $unread with no path in either)"
  exit 1
}
puts "compare_top_view: $compared port checks of $::env(VIEW_LIB) read no better than sign-off, $unread have no path in either"
