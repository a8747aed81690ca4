# Each setup and hold check of a timing model's input pins is raised to the figure timed under OCV
# where that is larger. margins holds the figures by "pin related_pin check edge", taken on rising
# clock edges. Returns the number raised, the largest rise and its key.
proc raise_input_checks {view margins} {
  set channel [open $view]
  set lines [split [read $channel] \n]
  close $channel

  set pin ""
  set related ""
  set check ""
  set edge ""
  set raised 0
  set largest 0.0
  set largest_at ""
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set check ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> check]} {
      if {[regexp {^(setup|hold)_falling$} $check]} {
        error "$pin has a $check check on $related, which the margins, taken on rising edges, do not cover"
      }
    } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
    } elseif {$edge ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\).*)$} $line -> head value tail]} {
      set key "$pin $related $check $edge"
      if {![dict exists $margins $key]} {
        error "no figure under OCV for the $check $edge check of $pin on $related"
      }
      set margin [dict get $margins $key]
      if {$margin > $value} {
        lset lines $index [format {%s%.5f%s} $head $margin $tail]
        incr raised
        if {$margin - $value > $largest} {
          set largest [expr {$margin - $value}]
          set largest_at $key
        }
      }
      set edge ""
    }
  }

  set channel [open $view w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  return [list $raised $largest $largest_at]
}
