# TIMING VIEW AT THE PORTS
# Shared by the view calibration and the comparison of a view with sign-off. A view is timed as the only
# cell of a wrapper with the same ports, so that the mode's own SDC applies to it as it does to the
# block. The block's input and output delays count from a reference register's clock arrival, and the
# wrapper has no such register, so a wrapper's slack is moved by that arrival, taken on the block.

# The library name that a Liberty file declares
proc library_name {file} {
  set channel [open $file]
  set head [read $channel 4096]
  close $channel
  if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $head -> name]} {
    error "$file declares no library"
  }
  return $name
}

proc link_view_wrapper {library cell_name work_dir} {
  set cell [get_lib_cells -quiet $library/$cell_name]
  if {[llength $cell] != 1} {
    error "the library $library holds [llength $cell] cells $cell_name where it must hold one"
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

  set wrapper [file join $work_dir ${cell_name}_view.v]
  set channel [open $wrapper w]
  puts $channel "module ${cell_name}_view ([join [lmap connection $connections {regsub {^\.(\w+)\(.*$} $connection {\1}}] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  [get_name $cell] u_view ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${cell_name}_view
}

# The worst path at each port, in and out, as {input clock slack} by "port check", empty without a path
proc port_slacks {patterns} {
  set slacks [dict create]
  foreach pattern $patterns {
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
          dict set slacks "$name $check" {}
          continue
        }
        set end [lindex $ends 0]
        set clock [get_name [get_property $end [expr {$input ? "startpoint_clock" : "endpoint_clock"}]]]
        dict set slacks "$name $check" [list $input $clock [get_property $end slack]]
      }
    }
  }
  return $slacks
}

# Early and late clock arrival in ps at each clock's reference pin, by "clock early" and "clock late"
proc reference_arrivals {references} {
  sta::worst_slack_cmd max
  set arrival [dict create]
  dict for {clock pin_name} $references {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {[llength $pin] != 1} {
      error "the reference register $pin_name is not in the netlist"
    }
    set vertex [lindex [$pin vertices] 0]
    foreach {side early_late} {min early max late} {
      set times [::clock_arrival::edges $vertex rise $side]
      set found [dict filter $times key "$clock *"]
      if {[dict size $found] != 1} {
        error "no single $early_late arrival of $clock at $pin_name"
      }
      dict set arrival "$clock $early_late" [expr {1e12 * [lindex [dict values $found] 0]}]
    }
  }
  return $arrival
}

# A wrapper's slack moved to count from the reference register, as the block's budgets do
proc moved_slack {input check clock slack arrival} {
  switch -- "$input $check" {
    "1 setup" { return [expr {$slack - [dict get $arrival "$clock late"]}] }
    "1 hold"  { return [expr {$slack + [dict get $arrival "$clock early"]}] }
    "0 setup" { return [expr {$slack + [dict get $arrival "$clock late"]}] }
    "0 hold"  { return [expr {$slack - [dict get $arrival "$clock early"]}] }
  }
}
