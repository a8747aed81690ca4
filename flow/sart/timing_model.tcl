set corner $::env(VIEW_CORNER)

read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_sdc $::env(VIEW_SDC)

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
if {![file exists $::env(VIEW_SPEF)]} {
  error "the routed database $::env(VIEW_DB) has no SPEF at $::env(VIEW_SPEF)"
}
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# MODEL
set design [[ord::get_db_block] getName]
set view $::env(VIEW_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# INPUT CHECKS UNDER OCV
# write_timing_model sets the derates aside, and a caller's derate reaches the model's delay arcs but
# not its setup and hold checks, so the model alone would time the inputs without OCV. Each input is
# timed again here with the derates of views.sdc, from an input delay of 0 on one clock at a time,
# and each check keeps the larger of the two margins. Crossings are internal to the block and are
# left out, so that each clock sees only its own registers.
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch ne $capture} {
      set_false_path -from $launch -to $capture
    }
  }
}

set inputs [all_inputs -no_clocks]
set margins [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set_input_delay -clock $clock 0 $inputs
  foreach port $inputs {
    foreach edge {rise fall} {
      set setup_slack [get_property $port slack_max_$edge]
      set hold_slack [get_property $port slack_min_$edge]
      if {[string is double -strict $setup_slack] && abs($setup_slack) < 1e20} {
        dict set margins "[get_name $port] $clock_name setup_rising $edge" [expr {$period - $setup_slack}]
      }
      if {[string is double -strict $hold_slack] && abs($hold_slack) < 1e20} {
        dict set margins "[get_name $port] $clock_name hold_rising $edge" [expr {-$hold_slack}]
      }
    }
  }
  unset_input_delay -clock $clock $inputs
}

source [file join [file dirname [info script]] .. raise_checks.tcl]
lassign [raise_input_checks $view $margins] raised largest largest_at
utl::info FLW 980 "$raised input checks of ${design}_$corner raised for OCV, by up to [format %.2f $largest] ps ($largest_at)."

# INPUT TRANSITION
# write_timing_model takes each check at the ideal transition of views.sdc and sets no transition
# limit. sart.func.sdc drives every input with BUFx2_ASAP7_75t_R, so sign-off timed each input at the
# transition that this cell gives into the port's own load. The limit of every input is the largest
# such transition at this corner, rounded up to a whole ps: a caller that stays within it drives the
# block no slower than sign-off assumed.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set input_transition_ps 0
foreach port [all_inputs] {
  foreach edge {rise fall} {
    set input_transition_ps [expr {max($input_transition_ps, [get_property $port slew_max_$edge])}]
  }
}
set input_transition_ps [expr {int(ceil($input_transition_ps))}]

set channel [open $view]
set text [read $channel]
close $channel
set limited [regsub -all {(\n(\s*)direction : input;\n)} $text \
  "\\1\\2max_transition : $input_transition_ps;\n" text]
if {$limited == 0} {
  error "no input pin found in $view"
}
set channel [open $view w]
puts -nonewline $channel $text
close $channel
utl::info FLW 981 "$limited inputs of ${design}_$corner limited to a transition of $input_transition_ps ps."
