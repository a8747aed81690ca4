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

# WRAPPER
# The view is the only cell of a wrapper with the same ports, so that the mode's own SDC applies to
# it as it does to the block in sign-off.
foreach library $::env(DESIGN_LIBS) {
  read_liberty $library
}
read_liberty $::env(VIEW_LIB)
set cell [get_lib_cells -quiet */$cell_name]
if {[llength $cell] != 1} {
  puts "FAIL compare_top_view: the libraries hold [llength $cell] cells $cell_name, and $::env(VIEW_LIB) must hold the only one"
  exit 1
}

set declarations {}
set connections {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set name [$port name]
  set range ""
  regexp {\[\d+:\d+\]} [$port bus_name] range
  lappend declarations "  [sta::liberty_port_direction $port] $range $name;"
  lappend connections ".$name\($name\)"
}
$iterator finish

set wrapper [file join $::env(WORK_DIR) ${cell_name}_view.v]
set channel [open $wrapper w]
puts $channel "module ${cell_name}_view ([join [lmap connection $connections {regsub {^\.(\w+)\(.*$} $connection {\1}}] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  [get_name $cell] u_view ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${cell_name}_view

source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The worst path at each port, in and out, and the clock of its budget
set view_slack [dict create]
foreach pattern $::env(PORTS) {
  foreach port [get_ports $pattern] {
    set name [get_name $port]
    set input [expr {[get_property $port direction] eq "input"}]
    foreach {check path_delay} {setup max hold min} {
      if {$input} {
        set ends [find_timing_paths -from $port -path_delay $path_delay]
      } else {
        set ends [find_timing_paths -to $port -path_delay $path_delay]
      }
      if {[llength $ends] == 0} {
        dict set view_slack "$name $check" {}
        continue
      }
      set end [lindex $ends 0]
      set clock [get_name [get_property $end [expr {$input ? "startpoint_clock" : "endpoint_clock"}]]]
      dict set view_slack "$name $check" [list $input $clock [get_property $end slack]]
    }
  }
}

# REFERENCE ARRIVAL
# Sign-off's input and output delays count from the clock arrival at a reference register inside
# the block, the late arrival in setup paths and the early one in hold paths. The wrapper has no such
# register, so its SDC counts from the clock edge. Both arrivals are taken here on sign-off's own
# netlist and parasitics under the same SDC, and each slack of the wrapper is moved by one of them.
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

sta::worst_slack_cmd max
set arrival [dict create]
dict for {clock pin_name} $reference {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {[llength $pin] != 1} {
    puts "FAIL compare_top_view: the reference register $pin_name is not in sign-off's netlist"
    exit 1
  }
  set vertex [lindex [$pin vertices] 0]
  foreach {side early_late} {min early max late} {
    set times [::clock_arrival::edges $vertex rise $side]
    set found [dict filter $times key "$clock *"]
    if {[dict size $found] != 1} {
      puts "FAIL compare_top_view: no single $early_late arrival of $clock at $pin_name"
      exit 1
    }
    dict set arrival "$clock $early_late" [expr {1e12 * [lindex [dict values $found] 0]}]
  }
  puts [format "reference %s %s: early %.2f ps, late %.2f ps" $clock $pin_name \
    [dict get $arrival "$clock early"] [dict get $arrival "$clock late"]]
}

# COMPARISON
# The view's slack at a port is its worst path, and sign-off's is that of the paths that it lists
# as the worst of their endpoints, which can only be worse than the port's own worst. A view that
# reads better than sign-off at a port is therefore a view that is wrong there.
set failures 0
set compared 0
set groups [dict create]
puts [format "%-20s %-6s %-6s %10s %10s %8s" port check clock view_ps signoff_ps diff_ps]
foreach pattern $::env(PORTS) {
  foreach name [lsort -dictionary [dict keys $view_slack]] {
    lassign $name name check
    if {![string match $pattern $name]} continue
    if {[dict get $view_slack "$name $check"] eq ""} {
      puts "FAIL $name $check: the view times no path at this port"
      incr failures
      continue
    }
    lassign [dict get $view_slack "$name $check"] input clock slack
    if {![dict exists $arrival "$clock early"]} {
      puts "FAIL $name $check: sign-off names no reference register for $clock"
      incr failures
      continue
    }
    switch -- "$input $check" {
      "1 setup" { set slack [expr {$slack - [dict get $arrival "$clock late"]}] }
      "1 hold"  { set slack [expr {$slack + [dict get $arrival "$clock early"]}] }
      "0 setup" { set slack [expr {$slack + [dict get $arrival "$clock late"]}] }
      "0 hold"  { set slack [expr {$slack - [dict get $arrival "$clock early"]}] }
    }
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
  puts "FAIL compare_top_view: $failures of the comparisons fail; the view reads better than sign-off by more than $tolerance_ps ps or could not be compared"
  exit 1
}
puts "compare_top_view: $compared port checks of $::env(VIEW_LIB) read no better than sign-off"
