include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

TOP_FLOW_DIR := $(PROJECT_DIR)/flow/sart

export DESIGN_NAME = sart
export DESIGN_NICKNAME = sart

# PARTITION VIEWS
# The tile is hardened once and read here as a macro: its abstract, and one timing view per corner.
export TILE_VIEWS ?= $(PROJECT_DIR)/build/sart_tile/results/asap7/sart_tile/base
export ADDITIONAL_LEFS = $(TILE_VIEWS)/sart_tile.lef
# Synthesis reads the tile's memory wrappers as well, so it needs the memories' Liberty to know their names.
export ADDITIONAL_LIBS = $(TILE_VIEWS)/sart_tile_slow.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_GDS = $(TILE_VIEWS)/6_final.gds
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/sart_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/sart_tile_fast.lib

# The tile's own RTL is left out. The frontend gives a blackboxed module's genvars to each of its
# instances as parameters, which the Liberty cell lacks, and the hierarchy check then stops.
export VERILOG_FILES := $(filter-out %/sart_tile.sv,$(VERILOG_FILES))

# CONSTRAINTS
export SDC_FILE = $(PROJECT_DIR)/constraints/sart.func.sdc
export SART_SCAN_FREE = 1

# FLOORPLAN
# The die follows the tile's abstract: two rows of four tiles, 5 um at the die edges, channels of at
# most 10 um and a 45 um spine. The column pitch is rounded down to the 48 nm M5 track pitch, as in
# floorplan.tcl. The core stands 1.08 um inside the west and east edges, and north and south it ends
# on the first row past the tiles: a strip of core outside them is one that pdngen cannot strap
# (PDN-0179).
TILE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(TILE_VIEWS)/sart_tile.lef 2>/dev/null)
DIE_SIZE := $(shell echo $(TILE_SIZE) | \
  awk '{step = int(($$1 + 10) / 0.048) * 0.048; printf "%.3f %.3f", 3 * step + $$1 + 10, 2 * $$2 + 55}')
export DIE_AREA = 0 0 $(DIE_SIZE)
export CORE_AREA = $(shell echo $(DIE_SIZE) | \
  awk '{printf "1.08 4.86 %.3f %.3f", $$1 - 1.08, 4.86 + 0.27 * int(($$2 - 9.86) / 0.27 + 0.999)}')
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SCAN
# Every flop becomes a scan flop before placement, so that placed timing includes the scan mux. The
# top's own chains, four on clk and one on pclk, are stitched by location after global placement.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/sart/post_global_place.tcl
export SCAN_DOMAINS = clk 32 4 pclk 36 1

# MACRO PLACEMENT
# The tiles are placed by floorplan.tcl. Rows stop 2 um short of each tile, which keeps cells off its
# spine edge, where every tile pin lies. The tiles carry no placement halo of their own, because
# pdngen cuts the spine straps at a halo and would leave the first spine row without vias.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# TAPS AND POWER GRID
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.50

# CLOCK TREE
# The tile clock pins get a spine branch of their own, timed against each tile's insertion delay from
# its timing view. Timing is repaired after the SDC is read again on the built tree, with the
# partition's setup, slew and capacitance margins. Hold keeps 10 ps: at 20 ps the tree stage added
# 6,250 buffers and still left 62 ps on the ingest inputs.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export TILE_SLOW_LIB = $(TILE_VIEWS)/sart_tile_slow.lib
export SART_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 15
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# FINAL REPORT
# The platform gives M8 and M9 no resistance, so the flow's own drop analysis stops (PSM-0021).
# Sign-off's ir analysis covers the grid with the kit's resistances.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
