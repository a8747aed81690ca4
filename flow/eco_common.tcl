# Parasitics, constraints, the state report and the record of changed cells shared by both ECO
# rounds (flow/eco.tcl and flow/eco_round2.tcl), sourced after load_design with ECO_SPEF and
# SART_SDC set.

# PARASITICS AND CONSTRAINTS
# The routed database's own extraction stands for every corner. The SDC is read again on the built
# tree after the SPEF, because the port budgets take their reference register from the mean clock
# arrival when the SDC is read. Read before the SPEF, that register sat 8 ps off the mean at FF.
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1

# REFERENCE REGISTER
# Sign-off times each corner in a session of its own, and its port budgets count from the register
# nearest the mean clock arrival at that corner. This session holds both corners, and OpenSTA keeps
# one reference pin for the max and min delays of a port, so the ECO takes the register nearest the
# mean at FF, where the input hold is short, among those at or after the mean at SS, so that input
# setup is never read better than sign-off reads it. In r16 at_mean_arrival's choice for both corners
# read input hold 10.7 ps worse than sign-off.
proc eco_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  set best ""
  set best_cost 1.0
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set times [dict get $rising $name]
    if {![dict exists $times fast] || ![dict exists $times slow]} {
      continue
    }
    set fast_off [expr {[dict get $times fast] - [dict get $means fast]}]
    set slow_off [expr {[dict get $times slow] - [dict get $means slow]}]
    set cost [expr {abs($fast_off) + max(0.0, -$slow_off)}]
    if {$cost < $best_cost} {
      set best [list $pin $fast_off $slow_off]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    utl::error FLW 965 "No register of $name has a rising clock at both corners."
  }
  lassign $best pin fast_off slow_off
  utl::info FLW 966 [format "Port budgets of %s count from %s: %+.1f ps from the mean at FF, %+.1f ps at SS." \
    $name [get_full_name $pin] [expr {$fast_off * 1e12}] [expr {$slow_off * 1e12}]]
  return [list -clock $name -reference_pin $pin]
}

set sdc_text [read [open $::env(SART_SDC)]]
set references [regsub -all {\[at_mean_arrival (\w+)\]} $sdc_text {[eco_reference \1]} sdc_text]
if {$references == 0} {
  utl::error FLW 967 "$::env(SART_SDC) takes no reference register from at_mean_arrival."
}
set eco_sdc $::env(RESULTS_DIR)/6_0_eco_constraints.sdc
set channel [open $eco_sdc w]
puts -nonewline $channel $sdc_text
close $channel
source $eco_sdc
set_propagated_clock [all_clocks]

proc report_state {label} {
  utl::info FLW 960 [format "%s: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance violations." $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# CHANGED CELLS
# A cell is changed when it is new, or its location or master differs from the snapshot.
proc cell_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

proc cell_changed {before inst} {
  set name [$inst getName]
  return [expr {![dict exists $before $name]
    || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]}]
}
