FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
OPENROAD ?= openroad

# THREADS
# Every stage of a level runs at one thread count, so that a rerun repeats its result: 8 for the
# tile, as in r17, and 12 for the top, whose flow and two ECO rounds run alone once the tile's
# sign-off and checks have ended (three detailed routes, most of a clean run's time, on a 15-core
# machine). The count is part of each level's floorplan stamp, so the stages from the floorplan
# on are redone at another count. Synthesis wrote the same tile
# database at 3 and 8 threads and is left out. NUM_CORES is refused to keep the counts in one place.
TILE_THREADS ?= 8
TOP_THREADS ?= 12
ifeq ($(origin NUM_CORES),command line)
$(error NUM_CORES is not read; the flow runs at TILE_THREADS=$(TILE_THREADS) and TOP_THREADS=$(TOP_THREADS))
endif

BUILD_DIR := $(CURDIR)/build
PLATFORM_DIR := $(BUILD_DIR)/platform/asap7
PLATFORM_READY := $(BUILD_DIR)/platform/asap7.ready

# The platform's config.mk assigns DONT_USE_CELLS outright, so the list goes on make's command line.
# DFFHQx4 has no scan twin: without it the flops map to DFFHQN, whose twin is SDFH.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS='$(DONT_USE_CELLS)'
THREADS_sart_tile = $(TILE_THREADS)
THREADS_sart = $(TOP_THREADS)

# $(call orfs,LEVEL) runs ORFS on flow/LEVEL/config.mk, with its outputs in build/LEVEL.
orfs = $(ORFS) NUM_CORES=$(THREADS_$(1)) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD_DIR)/$(1)
results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base
sources = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
RTL := $(wildcard rtl/*.sv)
orfs_var = $(shell $(call orfs,$(1)) print-$(2) | sed -n 's/^$(2): *//p')

.PHONY: all platform tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-views check-withdrawn check-withdrawn-case \
	check-floorplan-tile clean-tile adopt-stamps

all: tile-place

# STAMPS
# A stage is redone when the content of its inputs changes, not their dates. Its result depends on a
# stamp, which lists the sha256 of the stage's committed inputs and of the stamp of the stage before.
# The stamp rule always runs, but rewrites the stamp only when that list changes. The result of the
# stage before is an order-only prerequisite: it changes only when its own stamp does, so no database
# is hashed. Settings that make passes to the tools go in as STAMP_SETTINGS. Stamps are written under
# make -n too, so that a dry run lists only the stages that would run.
STAMPS := $(BUILD_DIR)/stamps
STAMP_SETTINGS = none

# Paths inside the checkout are listed relative to it, so that a stamp does not depend on where the
# checkout stands.
$(STAMPS)/%.sha256: FORCE
	+@flow/stamp.sh $@ '$(STAMP_SETTINGS)' $(patsubst $(CURDIR)/%,%,$(filter-out FORCE,$^))

FORCE:

# ADOPTING A BUILD FOLDER
# Results built before the stamps existed are adopted by a dry run of ADOPT_TARGETS that dates every
# new stamp to the epoch. It is safe only when each result present was built from the present content
# of its inputs, at the pinned thread counts, and while no stage runs in the build folder.
ADOPT_TARGETS ?= tile-final tile-views top-final top-eco

adopt-stamps:
	$(MAKE) --no-print-directory -n STAMP_ADOPT=1 $(ADOPT_TARGETS)

# PLATFORM
platform: $(PLATFORM_READY)

$(STAMPS)/platform.sha256: private STAMP_SETTINGS = FLOW_HOME=$(FLOW_HOME)
$(STAMPS)/platform.sha256: flow/platform.sh

$(PLATFORM_READY): $(STAMPS)/platform.sha256
	flow/platform.sh $(PLATFORM_DIR)
	touch $@

# TILE
# Each target reruns its stage from the database of the stage before, when any of its inputs changed.
# Synthesis settings live in flow/common.mk, so a change to the tile's config.mk starts at the floorplan.
TILE := $(call results,sart_tile)
TILE_STAMPS := $(STAMPS)/sart_tile

tile-synth: $(TILE)/1_synth.odb
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place: $(TILE)/3_place.odb
tile-cts: $(TILE)/4_cts.odb
tile-route: $(TILE)/5_route.odb
tile-final: $(TILE)/6_final.gds

$(TILE_STAMPS)_1_synth.sha256: private STAMP_SETTINGS = dont_use $(DONT_USE_CELLS)
$(TILE_STAMPS)_1_synth.sha256: $(STAMPS)/platform.sha256 designs/sart_tile.json $(call sources,sart_tile) \
	constraints/sart_tile.func.sdc flow/common.mk

$(TILE)/1_synth.odb: $(TILE_STAMPS)_1_synth.sha256 | $(PLATFORM_READY)
	$(call orfs,sart_tile) clean_synth
	$(call orfs,sart_tile) synth

$(TILE_STAMPS)_2_floorplan.sha256: private STAMP_SETTINGS = threads $(TILE_THREADS)
$(TILE_STAMPS)_2_floorplan.sha256: $(TILE_STAMPS)_1_synth.sha256 flow/sart_tile/config.mk flow/sart_tile/floorplan.tcl \
	flow/scan_swap.tcl flow/sart_tile/pins.tcl flow/sart_tile/macro_place.tcl flow/sart_tile/pdn.tcl

$(TILE)/2_floorplan.odb: $(TILE_STAMPS)_2_floorplan.sha256 | $(TILE)/1_synth.odb
	$(call orfs,sart_tile) do-floorplan

$(TILE_STAMPS)_3_place.sha256: $(TILE_STAMPS)_2_floorplan.sha256 flow/scan_stitch.tcl

$(TILE)/3_place.odb: $(TILE_STAMPS)_3_place.sha256 | $(TILE)/2_floorplan.odb
	$(call orfs,sart_tile) do-place
	$(call orfs,sart_tile) 3_place.odb.def 3_place.odb.v

$(TILE_STAMPS)_4_cts.sha256: $(TILE_STAMPS)_3_place.sha256 flow/pre_cts.tcl flow/post_cts.tcl flow/clock_arrival.tcl \
	flow/sart_tile/pre_cts.tcl flow/sart_tile/post_cts.tcl

$(TILE)/4_cts.odb: $(TILE_STAMPS)_4_cts.sha256 | $(TILE)/3_place.odb
	$(call orfs,sart_tile) do-cts

$(TILE_STAMPS)_5_route.sha256: $(TILE_STAMPS)_4_cts.sha256

$(TILE)/5_route.odb: $(TILE_STAMPS)_5_route.sha256 | $(TILE)/4_cts.odb
	$(call orfs,sart_tile) do-route

# The finished tile's drivers of pins within TILE_SLEW_MARGIN % of the slew limit get faster threshold
# voltages on its own extraction (flow/sart_tile/slew_swap.tcl), which rewrites the final database,
# DEF and netlist in place and lists the swapped cells in 6_final.swaps.
TILE_SLEW_MARGIN := 5

$(TILE_STAMPS)_6_final.sha256: private STAMP_SETTINGS = slew $(TILE_SLEW_MARGIN)
$(TILE_STAMPS)_6_final.sha256: $(TILE_STAMPS)_5_route.sha256 flow/sart_tile/slew_swap.tcl

$(TILE)/6_final.odb: $(TILE_STAMPS)_6_final.sha256 | $(TILE)/5_route.odb
	rm -f $(TILE)/6_final.swaps
	$(call orfs,sart_tile) do-finish
	$(call orfs,sart_tile) RUN_SCRIPT=$(CURDIR)/flow/sart_tile/slew_swap.tcl RUN_LOG_NAME_STEM=6_2_slew_swap \
	  ECO_SLEW_MARGIN=$(TILE_SLEW_MARGIN) run
	test -f $(TILE)/6_final.swaps

$(TILE_STAMPS)_6_final_gds.sha256: $(TILE_STAMPS)_6_final.sha256

$(TILE)/6_final.gds: $(TILE_STAMPS)_6_final_gds.sha256 | $(TILE)/6_final.odb
	$(call orfs,sart_tile) do-gds

clean-tile:
	rm -rf $(BUILD_DIR)/sart_tile

# TILE VIEWS
# The top reads the abstract, the netlist and one timing model per corner beside the tile's results.
# They come from TILE_VIEW_STAGE, the routed tile with its SPEF. CI, which stops at placement, writes
# them from the placed tile. flow/sart.mk names the view files as its own targets, so a marker file stands for them.
TILE_VIEW_STAGE ?= 6_final
TILE_VIEW_SPEF ?= $(TILE)/$(TILE_VIEW_STAGE).spef
TILE_VIEW_LOGS := $(BUILD_DIR)/sart_tile/logs/asap7/sart_tile/base

# Each corner gets a session of its own: with several corners loaded, write_timing_model gives
# every model the slow corner's clock-to-output.
tile_model = VIEW_DB=$(TILE)/$(TILE_VIEW_STAGE).odb VIEW_SPEF=$(TILE_VIEW_SPEF) VIEW_DIR=$(TILE) \
	VIEW_CORNER=$(1) VIEW_LIBS='$(2)' PLATFORM_DIR=$(PLATFORM_DIR) \
	$(OPENROAD) -no_init -threads $(TILE_THREADS) -exit -log $(TILE_VIEW_LOGS)/views_$(1).log \
	flow/sart_tile/timing_model.tcl

tile-views: $(TILE)/sart_tile.views

$(TILE_STAMPS)_views.sha256: $(TILE_STAMPS)_$(TILE_VIEW_STAGE).sha256 flow/sart_tile/abstract.tcl \
	flow/sart_tile/timing_model.tcl flow/sart_tile/views.sdc

$(TILE)/sart_tile.views: $(TILE_STAMPS)_views.sha256 | $(TILE)/$(TILE_VIEW_STAGE).odb
	rm -f $@
	VIEW_DB=$(TILE)/$(TILE_VIEW_STAGE).odb VIEW_DIR=$(TILE) \
	  $(OPENROAD) -no_init -threads $(TILE_THREADS) -exit -log $(TILE_VIEW_LOGS)/views_abstract.log \
	  flow/sart_tile/abstract.tcl
	$(call tile_model,slow,$(call orfs_var,sart_tile,SLOW_LIB_FILES))
	$(call tile_model,fast,$(call orfs_var,sart_tile,FAST_LIB_FILES))
	$(call tile_model,typical,$(call orfs_var,sart_tile,TC_NLDM_LIB_FILES) \
	  $(call orfs_var,sart_tile,ADDITIONAL_LIBS))
	touch $@

# CHECKS
WITHDRAWN_FILES += $(TILE)/1_2_yosys.v $(TILE)/3_place.odb.v $(TILE)/3_place.odb.def

check-withdrawn:
	scripts/check_withdrawn.sh $(WITHDRAWN_FILES)

# The case instantiates the withdrawn macro, so the check must fail on it.
check-withdrawn-case:
	@if scripts/check_withdrawn.sh tests/cases/withdrawn_macro.v; then \
		echo "check_withdrawn passed a netlist that names the withdrawn macro"; exit 1; \
	else \
		echo "check_withdrawn failed on tests/cases/withdrawn_macro.v, as it must"; \
	fi

check-floorplan-tile:
	ODB_FILE=$(TILE)/3_place.odb \
	MAX_ROUTING_LAYER=$(call orfs_var,sart_tile,MAX_ROUTING_LAYER) \
	MACRO_ROWS_HALO_X=$(call orfs_var,sart_tile,MACRO_ROWS_HALO_X) \
	MACRO_ROWS_HALO_Y=$(call orfs_var,sart_tile,MACRO_ROWS_HALO_Y) \
	$(OPENROAD) -no_init -threads $(TILE_THREADS) -exit scripts/check_floorplan_tile.tcl

-include flow/sart.mk
include flow/handoff.mk
include flow/correlation.mk

# SCAN SHIFT
# Shift simulation through every chain of a level's gate netlist. The top reads the tile's netlist and
# chain table beside its own.
SCAN_SHIFT := $(BUILD_DIR)/scan_shift
SCAN_NETLIST ?= 6_final.v
scan_shift = PLATFORM_DIR=$(PLATFORM_DIR) scripts/scan_shift.sh

.PHONY: scan-shift-tile scan-shift-top scan-shift-case

scan-shift-tile:
	$(scan_shift) sart_tile $(SCAN_SHIFT)/sart_tile $(TILE)/scan_chains.tsv $(TILE)/$(SCAN_NETLIST)

scan-shift-top:
	$(scan_shift) sart $(SCAN_SHIFT)/sart $(TOP)/scan_chains.tsv $(TOP_FINAL)/$(SCAN_NETLIST) \
	  $(TILE)/scan_chains.tsv $(TILE)/$(SCAN_NETLIST)

# The case bypasses one flop of the tile's chain 1, so the simulation must fail on that chain.
scan-shift-case:
	mkdir -p $(SCAN_SHIFT)/case
	python3 scripts/break_scan_chain.py $(TILE)/$(SCAN_NETLIST) $(TILE)/scan_chains.tsv 1 \
	  $(SCAN_SHIFT)/case/sart_tile.v
	@if $(scan_shift) sart_tile $(SCAN_SHIFT)/case $(TILE)/scan_chains.tsv $(SCAN_SHIFT)/case/sart_tile.v \
	    > $(SCAN_SHIFT)/case/run.log 2>&1; then \
		cat $(SCAN_SHIFT)/case/run.log; \
		echo "scan_shift passed a tile netlist with a broken chain"; exit 1; \
	fi; \
	cat $(SCAN_SHIFT)/case/run.log; \
	if grep -q -P '^1\t\w+\t\d+\t\d+\tFAIL' $(SCAN_SHIFT)/case/run.log; then \
		echo "scan_shift failed on the broken chain 1, as it must"; \
	else \
		echo "scan_shift failed, but not on the broken chain 1"; exit 1; \
	fi

# PROJECT CHECKS
# Targets that the signoff command does not measure. Each has a -case twin that must see it fail.
.PHONY: slvt-share slvt-share-case floorplan-figures-case flat-timing flat-timing-case \
	check-withdrawn-gds check-withdrawn-gds-case

CHECKS_DIR ?= $(BUILD_DIR)/checks
CHECK_STAGE ?= 6_final
STA ?= sta
PYTHON_EXE ?= python3

# $(call expect_failure,COMMAND,LOG,PATTERN) passes only when COMMAND fails and its log holds PATTERN,
# so that a case cannot pass on a missing file or a crash.
expect_failure = if $(1) > $(2) 2>&1; then \
	  cat $(2); echo "error: passed a bad input, see $(2)"; exit 1; \
	elif grep -q '$(3)' $(2); then \
	  echo "failed as it must: $$(grep -m 1 '$(3)' $(2))"; \
	else \
	  tail -20 $(2); echo "error: failed for another reason, see $(2)"; exit 1; \
	fi

# SLVT SHARE
slvt-share:
	TILE_DB=$(TILE)/$(CHECK_STAGE).odb TOP_DB=$(TOP_FINAL)/$(CHECK_STAGE).odb \
	  $(OPENROAD) -no_init -exit scripts/slvt_share.tcl

# The tile alone goes to 29 % SLVT, which the block as a whole still passes.
slvt-share-case:
	mkdir -p $(CHECKS_DIR)
	SOURCE_DB=$(TILE)/$(CHECK_STAGE).odb CASE_DB=$(CHECKS_DIR)/sart_tile_slvt.odb SLVT_PERCENT=29 \
	  $(OPENROAD) -no_init -exit tests/cases/slvt_swap.tcl
	@$(call expect_failure,TILE_DB=$(CHECKS_DIR)/sart_tile_slvt.odb TOP_DB=$(TOP_FINAL)/$(CHECK_STAGE).odb \
	  $(OPENROAD) -no_init -exit scripts/slvt_share.tcl,$(CHECKS_DIR)/slvt_share_case.log,^FAIL sart_tile SLVT share)

# FLOORPLAN CASES
# Utilization, channels, spine, edge margins and scan chains are held by the CI floorplan checks, which
# must fail on a channel moved 2 um wider, on a tile with every other cell removed and on a broken chain.
floorplan-figures-case:
	mkdir -p $(CHECKS_DIR)
	SOURCE_DB=$(TOP)/3_place.odb CASE_DB=$(CHECKS_DIR)/sart_wide_channel.odb SHIFT_UM=2 \
	  $(OPENROAD) -no_init -exit tests/cases/floorplan_wide_channel.tcl
	@$(call expect_failure,PLACED_DB=$(CHECKS_DIR)/sart_wide_channel.odb \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan_top.tcl,$(CHECKS_DIR)/floorplan_top_case.log,outside 0 to 10 um)
	SOURCE_DB=$(TILE)/3_place.odb CASE_DB=$(CHECKS_DIR)/sart_tile_sparse.odb \
	  $(OPENROAD) -no_init -exit tests/cases/floorplan_sparse_tile.tcl
	@$(call expect_failure,ODB_FILE=$(CHECKS_DIR)/sart_tile_sparse.odb \
	  MAX_ROUTING_LAYER=$(call orfs_var,sart_tile,MAX_ROUTING_LAYER) \
	  MACRO_ROWS_HALO_X=$(call orfs_var,sart_tile,MACRO_ROWS_HALO_X) \
	  MACRO_ROWS_HALO_Y=$(call orfs_var,sart_tile,MACRO_ROWS_HALO_Y) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan_tile.tcl,$(CHECKS_DIR)/floorplan_tile_case.log,^FAIL utilization)
	SOURCE_DB=$(TILE)/3_place.odb CASE_DB=$(CHECKS_DIR)/sart_tile_broken_chain.odb \
	  $(OPENROAD) -no_init -exit tests/cases/scan_chain_broken.tcl
	@$(call expect_failure,ODB_FILE=$(CHECKS_DIR)/sart_tile_broken_chain.odb \
	  MAX_ROUTING_LAYER=$(call orfs_var,sart_tile,MAX_ROUTING_LAYER) \
	  MACRO_ROWS_HALO_X=$(call orfs_var,sart_tile,MACRO_ROWS_HALO_X) \
	  MACRO_ROWS_HALO_Y=$(call orfs_var,sart_tile,MACRO_ROWS_HALO_Y) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan_tile.tcl,$(CHECKS_DIR)/floorplan_chain_case.log,^FAIL [0-9]* scan flops on 3 own chains)

# FLAT TIMING
# Both levels' final netlists and parasitics as the sign-off runs leave them, so both runs come first.
# The Liberty lists are the tile's, because the top's also name the tile's own timing model.
FLAT_DIR ?= $(BUILD_DIR)/signoff
FLAT_LIBS_slow = $(call orfs_var,sart_tile,SLOW_LIB_FILES)
FLAT_LIBS_fast = $(call orfs_var,sart_tile,FAST_LIB_FILES)
FLAT_SPEF_slow = SS
FLAT_SPEF_fast = FF

# FLAT PARASITICS
# Read under a tile instance, a SPEF's coupling capacitors on the tile's ports lose their node, and
# OpenSTA drops them (scripts/flat_spef.py). Flat timing reads copies of sign-off's SPEFs in which
# those capacitors are grounded on their own net's node, as OpenSTA times every other coupling
# capacitor.
FLAT_SPEF_DIR = $(CHECKS_DIR)/flat_spef

FLAT_SPEFS = $(foreach corner,$(FLAT_SPEF_slow) $(FLAT_SPEF_fast),$(FLAT_SPEF_DIR)/sart_$(corner).spef \
	$(FLAT_SPEF_DIR)/sart_tile_$(corner).spef)

.PHONY: flat-spef
flat-spef: $(FLAT_SPEFS)

$(FLAT_SPEF_DIR)/sart_tile_%.spef: $(FLAT_DIR)/sart_tile/parasitics/%.spef scripts/flat_spef.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/flat_spef.py tile $< $@

$(FLAT_SPEF_DIR)/sart_%.spef: $(FLAT_DIR)/sart/parasitics/%.spef scripts/flat_spef.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/flat_spef.py top $< $@

# $(call flat_timing,CORNER,MODE,OVERRIDES)
flat_timing = CORNER=$(1) MODE=$(2) SDC_FILE=constraints/sart.$(2).sdc LIB_FILES='$(FLAT_LIBS_$(1))' \
	TOP_NETLIST=$(FLAT_DIR)/sart/layout/final.v TILE_NETLIST=$(FLAT_DIR)/sart_tile/layout/final.v \
	TOP_SPEF=$(FLAT_SPEF_DIR)/sart_$(FLAT_SPEF_$(1)).spef TILE_SPEF=$(FLAT_SPEF_DIR)/sart_tile_$(FLAT_SPEF_$(1)).spef \
	REFERENCE_FACTS=$(FLAT_DIR)/sart/timing/$(2)/$(FLAT_SPEF_$(1))/sta.tsv $(3) $(STA) -no_init -exit scripts/flat_timing.tcl

flat-timing: flat-spef
	mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(foreach corner,slow fast,$(foreach mode,func shift, \
	  $(call flat_timing,$(corner),$(mode)) > $(CHECKS_DIR)/flat_timing_$(mode)_$(corner).log 2>&1 || status=1; \
	  grep -E '^(ok |FAIL|Error|flat_timing)' $(CHECKS_DIR)/flat_timing_$(mode)_$(corner).log;)) \
	exit $$status

# Four bad inputs: the memory Liberty left out, the top's SPEF given for the tiles, 300 ps more setup
# uncertainty on clk, and no sign-off facts to take the port budgets' reference from.
flat-timing-case: flat-spef
	mkdir -p $(CHECKS_DIR)
	@$(call expect_failure,$(call flat_timing,slow,func, \
	  LIB_FILES='$(filter-out %/fakeram_256x64.lib %/fakeregfile_128x64.lib,$(FLAT_LIBS_slow))'), \
	  $(CHECKS_DIR)/flat_timing_case_liberty.log,^FAIL.* unlinked cells)
	@$(call expect_failure,$(call flat_timing,slow,func,TILE_SPEF=$(FLAT_DIR)/sart/parasitics/SS.spef), \
	  $(CHECKS_DIR)/flat_timing_case_spef.log,^FAIL.* unannotated drivers)
	@$(call expect_failure,$(call flat_timing,slow,func,SDC_FILE=tests/cases/flat_timing_tight.sdc), \
	  $(CHECKS_DIR)/flat_timing_case_slack.log,^FAIL.* worst setup slack)
	@$(call expect_failure,$(call flat_timing,slow,func,REFERENCE_FACTS=$(CHECKS_DIR)/no_such_facts.tsv), \
	  $(CHECKS_DIR)/flat_timing_case_reference.log,^FAIL.* no sign-off timing facts)

# LANE EQUIVALENCE
# A lane mutant that no bench run can catch is called equivalent only after this proof. The case shuts
# the write gate, which the proof must refute.
LANE_PROOF_DIR ?= $(CHECKS_DIR)/lane_equivalence

.PHONY: lane-equivalence lane-equivalence-case

lane-equivalence:
	$(PYTHON_EXE) scripts/lane_equivalence.py write_gate_open $(LANE_PROOF_DIR)/write_gate_open

lane-equivalence-case:
	mkdir -p $(LANE_PROOF_DIR)
	@$(call expect_failure,$(PYTHON_EXE) scripts/lane_equivalence.py write_gate_shut $(LANE_PROOF_DIR)/write_gate_shut, \
	  $(LANE_PROOF_DIR)/case.log,FAIL write_gate_shut is not equivalent)

# The three lane mutants that survive the bench, each against the harness that runs the tile control
# and compares what the tile uses. The case loses the read of r[b+1] in the backward pass, which the
# harness must refute.
LANE_SURVIVORS := flush_reset_high read_ahead_stuck step_reset_high

.PHONY: lane-survivors lane-survivors-case

lane-survivors:
	mkdir -p $(LANE_PROOF_DIR)
	@status=0; $(foreach mutant,$(LANE_SURVIVORS),$(PYTHON_EXE) scripts/lane_equivalence.py $(mutant) \
	  $(LANE_PROOF_DIR)/$(mutant) || status=1;) exit $$status

lane-survivors-case:
	mkdir -p $(LANE_PROOF_DIR)
	@$(call expect_failure,$(PYTHON_EXE) scripts/lane_equivalence.py read_above_lost $(LANE_PROOF_DIR)/read_above_lost, \
	  $(LANE_PROOF_DIR)/survivors_case.log,FAIL read_above_lost is not equivalent)

# The tile mutants outside the lanes that survive the bench, each against the harness that runs two
# copies of the tile control and the reciprocal store and compares what the rest of the tile takes from
# them. The case loses the reads of reciprocal buffer 0, which the harness must refute.
TILE_PROOF_DIR ?= $(CHECKS_DIR)/tile_equivalence
TILE_SURVIVORS := busy_stuck active_reset_high buffer1_read_stuck

.PHONY: tile-survivors tile-survivors-case

tile-survivors:
	mkdir -p $(TILE_PROOF_DIR)
	@status=0; $(foreach mutant,$(TILE_SURVIVORS),$(PYTHON_EXE) scripts/tile_equivalence.py $(mutant) \
	  $(TILE_PROOF_DIR)/$(mutant) || status=1;) exit $$status

tile-survivors-case:
	mkdir -p $(TILE_PROOF_DIR)
	@$(call expect_failure,$(PYTHON_EXE) scripts/tile_equivalence.py buffer0_read_lost $(TILE_PROOF_DIR)/buffer0_read_lost, \
	  $(TILE_PROOF_DIR)/survivors_case.log,FAIL buffer0_read_lost is not equivalent)

# RESET SIMULATION
# Four-state Icarus runs from an all-unknown start, with each reset held for the minimum that the
# interface note gives: both resets and each alone at the top, and the tile's RTL. The cases hold
# presetn for 2 pclk edges and let the clock gates ignore reset, and each must end on an unknown output.
RESET_SIM := $(BUILD_DIR)/reset_sim

.PHONY: reset-sim reset-sim-case

reset-sim:
	scripts/reset_sim.sh
	scripts/reset_sim.sh --tile

reset-sim-case:
	mkdir -p $(RESET_SIM)
	@$(call expect_failure,scripts/reset_sim.sh --reset-edges 16 2, \
	  $(RESET_SIM)/case_short_reset.log,^RESET SIM FAIL unknown output apb_pslverr)
	@$(call expect_failure,scripts/reset_sim.sh --gate-ignores-reset, \
	  $(RESET_SIM)/case_gate_ignores_reset.log,^RESET SIM FAIL unknown output image_data)

# WITHDRAWN MACRO IN GDS
# check_withdrawn.sh reads a layout's cell names with KLayout. The GDS exists only after the final
# stage, so these files stay out of the CI list.
WITHDRAWN_GDS ?= $(TILE)/6_final.gds $(TOP_FINAL)/6_final.gds

check-withdrawn-gds:
	PYTHON_EXE=$(PYTHON_EXE) scripts/check_withdrawn.sh $(WITHDRAWN_GDS)

check-withdrawn-gds-case:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) tests/cases/withdrawn_macro_gds.py $(CHECKS_DIR)/withdrawn_macro.gds
	@$(call expect_failure,PYTHON_EXE=$(PYTHON_EXE) scripts/check_withdrawn.sh $(CHECKS_DIR)/withdrawn_macro.gds, \
	  $(CHECKS_DIR)/check_withdrawn_gds_case.log,withdrawn cell found)

# SIGN-OFF
# Every level from its sources to GDS, the tile's hand-off views in between, then the signoff command
# at both levels and the project's own checks. Every check runs, and the summary names each one that
# failed. The tile's sign-off and the checks that read only the tile run beside the top's flow, and
# the checks that read the routed top beside the top's sign-off. The timing checks read the top's
# parasitics from its sign-off, so they come last. SIGNOFF_FLAGS=--record records the figures.
SIGNOFF_TILE_CHECKS := scan-shift-tile scan-shift-case reset-sim reset-sim-case check-withdrawn-case \
	check-withdrawn-gds-case check-floorplan-tile lane-equivalence lane-equivalence-case lane-survivors \
	lane-survivors-case tile-survivors tile-survivors-case
SIGNOFF_TOP_CHECKS := scan-shift-top slvt-share slvt-share-case check-withdrawn check-withdrawn-gds \
	check-floorplan-top floorplan-figures-case
SIGNOFF_TIMING_CHECKS := flat-timing flat-timing-case boundary-correlation boundary-correlation-case
SIGNOFF_CHECKS := $(SIGNOFF_TILE_CHECKS) $(SIGNOFF_TOP_CHECKS) $(SIGNOFF_TIMING_CHECKS)
SIGNOFF_LOGS := $(BUILD_DIR)/signoff_logs
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-levels signoff-tile signoff-top signoff-checks

signoff:
	$(MAKE) tile-final
	$(MAKE) tile-views
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	( $(MAKE) --no-print-directory signoff-tile > $(SIGNOFF_LOGS)/signoff-tile.log 2>&1; \
	  $(MAKE) --no-print-directory signoff-checks SIGNOFF_CHECKS='$(SIGNOFF_TILE_CHECKS)' ) & tile=$$!; \
	$(MAKE) top-final && $(MAKE) top-eco || status=1; \
	wait $$tile || status=1; \
	$(MAKE) --no-print-directory signoff-top > $(SIGNOFF_LOGS)/signoff-top.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory signoff-checks SIGNOFF_CHECKS='$(SIGNOFF_TOP_CHECKS)' || status=1; \
	wait $$top || status=1; \
	$(MAKE) --no-print-directory signoff-checks SIGNOFF_CHECKS='$(SIGNOFF_TIMING_CHECKS)' || status=1; \
	tail -n 1 $(SIGNOFF_LOGS)/signoff-tile.log $(SIGNOFF_LOGS)/signoff-top.log; \
	exit $$status

signoff-levels: signoff-tile signoff-top

signoff-tile:
	$(SIGNOFF) run signoff/sart_tile.toml $(SIGNOFF_FLAGS)

signoff-top:
	$(SIGNOFF) run signoff/sart.toml $(SIGNOFF_FLAGS)

signoff-checks: WITHDRAWN_FILES += $(TILE)/6_final.v $(TILE)/6_final.def $(TOP)/1_2_yosys.v $(TOP)/6_final.v $(TOP)/6_final.def \
	$(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.def
signoff-checks:
	mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check WITHDRAWN_FILES='$(WITHDRAWN_FILES)' > $(SIGNOFF_LOGS)/$$check.log 2>&1; then \
	    echo "pass  $$check"; \
	  else \
	    echo "FAIL  $$check (see $(SIGNOFF_LOGS)/$$check.log)"; failed="$$failed $$check"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# CONTINUOUS INTEGRATION
# Function at both levels with the four-state reset simulation, then the
# partition through placement with its floorplan, scan-shift and early
# constraint checks, and the top's early checks on its synthesized netlist.
# signoff ends with exit 0 when every failure is pending.
SIGNOFF ?= signoff
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: test test-function test-tile test-top

test: test-function test-tile test-top

test-function: reset-sim reset-sim-case
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/sart_tile.toml --only $(FUNCTION_CHECKS)
	$(SIGNOFF) run signoff/sart.toml --only $(FUNCTION_CHECKS)

test-tile: tile-place check-withdrawn check-withdrawn-case check-floorplan-tile
	$(SIGNOFF) run signoff/sart_tile.toml --early $(TILE)/3_place.odb
	$(MAKE) scan-shift-tile scan-shift-case SCAN_NETLIST=3_place.odb.v

test-top:
	$(MAKE) TILE_VIEW_STAGE=3_place tile-views
	$(MAKE) top-synth
	$(SIGNOFF) run signoff/sart.toml --early $(TOP)/1_2_yosys.v
