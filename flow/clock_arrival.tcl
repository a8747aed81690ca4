# CLOCK ARRIVALS
# The latest arrival of a rising clock edge at a pin, over every corner loaded, and the mean of those
# over a list of pins. The timing graph must be up to date (sta::worst_slack_cmd).
proc clock_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 931 "No clock arrival found on [llength $pins] pins."
  }
  return [expr {$sum / $count}]
}

# The latest arrival at each pin, listed by corner name
proc arrivals_by_corner {pins} {
  set arrivals [dict create]
  foreach pin $pins {
    set latest [dict create]
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) } [$path tag] -> corner]} {
        if {![dict exists $latest $corner] || [$path arrival] > [dict get $latest $corner]} {
          dict set latest $corner [$path arrival]
        }
      }
    }
    $paths finish
    dict for {corner arrival} $latest {
      dict lappend arrivals $corner $arrival
    }
  }
  return $arrivals
}

proc mean_arrival_by_corner {pins} {
  return [dict map {corner values} [arrivals_by_corner $pins] {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

proc latest_arrival_by_corner {pins} {
  return [dict map {corner values} [arrivals_by_corner $pins] {tcl::mathfunc::max {*}$values}]
}

proc latest_arrival {pins} {
  set latest ""
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  if {$latest eq ""} {
    utl::error FLW 931 "No clock arrival found on [llength $pins] pins."
  }
  return $latest
}
