# REREAD CONSTRAINTS
# Port delays count from the registers' mean clock arrival, which exists only now. The tree's clocks
# are propagated again after the SDC recreates them.
set ::clock_tree_built 1
source $::env(SART_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
