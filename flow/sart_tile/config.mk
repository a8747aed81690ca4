include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

TILE_FLOW_DIR := $(PROJECT_DIR)/flow/sart_tile

export DESIGN_NAME = sart_tile
export DESIGN_NICKNAME = sart_tile

# CONSTRAINTS
export SDC_FILE = $(PROJECT_DIR)/constraints/sart_tile.func.sdc
export SART_SCAN_FREE = 1

# FLOORPLAN
# 131 x 158 um on the site and row grid, sized for 54 % utilization at six lanes. The core fills
# the outline but for four rows along the spine edge, which keep the ends of the M5 straps clear
# of the pins.
export DIE_AREA = 0 0 131.004 158.22
export CORE_AREA = 0 1.08 131.004 158.22
export FOOTPRINT_TCL = $(TILE_FLOW_DIR)/floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# SCAN
# Every flop becomes a scan flop before placement, so that placed timing includes the scan mux. The
# four chains are stitched by location after global placement.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_DOMAINS = clk 0 4

# MACRO PLACEMENT
# Tapcell cuts the rows 2 um around every macro, which keeps cells off the pin edges. Instance halos
# are left out, because beside the abutting pairs they made global placement diverge (GPL-0305).
# The stock macro placer still runs after the script and finds every macro fixed.
export MACRO_PLACEMENT_TCL = $(TILE_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# POWER GRID AND PINS
# The pins go in after the grid, so that they can keep off the tracks under its M5 straps.
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW_DIR)/pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60

# CLOCK TREE
# Timing is repaired after the SDC is read again on the built tree, so that port budgets follow it.
# Repair keeps margins in hand: the first routed tile read 12 ps worse hold at FF and 2 ps worse setup
# in sign-off's extraction than the flow's estimate, and flat timing reads hold inside a partition a
# few ps worse again. The slew and capacitance limits keep 20 % for the routed wires.
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TILE_FLOW_DIR)/post_cts.tcl
export SART_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 15
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS = 1
