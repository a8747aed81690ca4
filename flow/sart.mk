.PHONY: top-bumps top-synth top-floorplan top-place top-cts top-route top-final top-eco top-ir-early top-picture tile-picture top-gds-picture check-floorplan-top clean-top

# TOP
# The top reads the tile as a hardened macro: the abstract and the timing views that the partition flow
# writes beside its results. Each target reruns its stage when any of its inputs changed.
TOP := $(call results,sart)
TOP_STAMPS := $(STAMPS)/sart
TOP_POWER := $(BUILD_DIR)/sart/power
TILE_VIEWS ?= $(call results,sart_tile)
TILE_VIEW_FILES := $(addprefix $(TILE_VIEWS)/,sart_tile.lef sart_tile_slow.lib sart_tile_fast.lib sart_tile_slow.insertion)
top_orfs = $(call orfs,sart) TILE_VIEWS=$(TILE_VIEWS)

top-synth: $(TOP)/1_synth.odb
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_route.odb
top-final: $(TOP)/6_final.gds

$(TILE_VIEW_FILES):
	@echo "error: $@ is missing; the partition flow must write the tile's abstract and timing views first" >&2
	@exit 1

# The tile's views and GDS are hashed, since they may come from another build folder.
$(TOP_STAMPS)_1_synth.sha256: private STAMP_SETTINGS = dont_use $(DONT_USE_CELLS)
$(TOP_STAMPS)_1_synth.sha256: $(STAMPS)/platform.sha256 designs/sart.json $(RTL) $(TILE_VIEW_FILES) \
	constraints/sart.func.sdc flow/common.mk

$(TOP)/1_synth.odb: $(TOP_STAMPS)_1_synth.sha256 | $(PLATFORM_READY)
	$(top_orfs) clean_synth
	$(top_orfs) synth

$(TOP_STAMPS)_2_floorplan.sha256: private STAMP_SETTINGS = threads $(TOP_THREADS)
$(TOP_STAMPS)_2_floorplan.sha256: $(TOP_STAMPS)_1_synth.sha256 flow/sart/config.mk flow/sart/floorplan.tcl flow/sart/pins.tcl \
	flow/sart/spine.tcl flow/scan_swap.tcl flow/sart/tapcell.tcl flow/sart/pdn.tcl

$(TOP)/2_floorplan.odb: $(TOP_STAMPS)_2_floorplan.sha256 | $(TOP)/1_synth.odb
	$(top_orfs) do-floorplan

$(TOP_STAMPS)_3_place.sha256: $(TOP_STAMPS)_2_floorplan.sha256 flow/scan_stitch.tcl flow/sart/post_global_place.tcl

$(TOP)/3_place.odb: $(TOP_STAMPS)_3_place.sha256 | $(TOP)/2_floorplan.odb
	$(top_orfs) do-place
	$(top_orfs) 3_place.odb.v

$(TOP_STAMPS)_4_cts.sha256: $(TOP_STAMPS)_3_place.sha256 flow/pre_cts.tcl flow/post_cts.tcl flow/clock_arrival.tcl \
	flow/sart/pre_cts.tcl flow/sart/post_cts.tcl

$(TOP)/4_cts.odb: $(TOP_STAMPS)_4_cts.sha256 | $(TOP)/3_place.odb
	$(top_orfs) do-cts

$(TOP_STAMPS)_5_route.sha256: $(TOP_STAMPS)_4_cts.sha256

$(TOP)/5_route.odb: $(TOP_STAMPS)_5_route.sha256 | $(TOP)/4_cts.odb
	$(top_orfs) do-route

$(TOP_STAMPS)_6_final.sha256: $(TOP_STAMPS)_5_route.sha256

$(TOP)/6_final.odb: $(TOP_STAMPS)_6_final.sha256 | $(TOP)/5_route.odb
	$(top_orfs) do-finish

$(TOP_STAMPS)_6_final_gds.sha256: $(TOP_STAMPS)_6_final.sha256 $(TILE_VIEWS)/6_final.gds

$(TOP)/6_final.gds: $(TOP_STAMPS)_6_final_gds.sha256 | $(TOP)/6_final.odb
	$(top_orfs) do-gds

# ECO
# The last slew, capacitance and timing misses are repaired on the routed database, in the flow
# variants eco and eco2, each a round of repair, route and fill, then the flow's own final report and
# GDS merge, and a third round (eco3) of threshold voltage swaps only. Sign-off reads the third.
ECO_VARIANT ?= eco
ECO2_VARIANT ?= eco2
TOP_ECO := $(BUILD_DIR)/sart/results/asap7/sart/$(ECO_VARIANT)
TOP_ECO2 := $(BUILD_DIR)/sart/results/asap7/sart/$(ECO2_VARIANT)
ECO_STAMPS := $(STAMPS)/sart_$(ECO_VARIANT)
ECO2_STAMPS := $(STAMPS)/sart_$(ECO2_VARIANT)
ECO_MARGIN := 8
# Slew margin of the ECO's repair, in percent of the limit. In r18 the ECO's repair at 20 % left no
# slew miss on its global-route parasitics, and sign-off read 324.5 and 323.1 ps against 320 ps on two
# long spine nets after the reroute, so those nets were read at least 27 % short: 35 % leaves them
# 264 ps at that ratio.
ECO_SLEW_MARGIN := 35

# A round of the ECO in its own flow variant: the routed database of the round before, its SDC and its
# SPEF are copied in, the round's script repairs and routes, then the flow's final report and GDS merge.
# $(call eco_round,VARIANT,SOURCE RESULTS,SOURCE STAMP,SOURCE TARGET,SCRIPT,SETUP MARGIN,HOLD MARGIN,SLEW MARGIN)
define eco_round
$(STAMPS)/sart_$(1)_6_1_fill.sha256: private STAMP_SETTINGS = setup $(6) hold $(7) slew $(8)
$(STAMPS)/sart_$(1)_6_1_fill.sha256: $(3) flow/$(5) flow/eco_common.tcl flow/eco_net_names.tcl \
	constraints/sart.func.sdc

$(BUILD_DIR)/sart/results/asap7/sart/$(1)/6_1_fill.odb: $(STAMPS)/sart_$(1)_6_1_fill.sha256 | $(4)
	mkdir -p $$(@D)
	cp $(2)/6_final.odb $$(@D)/6_0_routed.odb
	for name in 6_0_routed 5_route 6_1_fill; do cp $(2)/6_final.sdc $$(@D)/$$$$name.sdc; done
	$(top_orfs) FLOW_VARIANT=$(1) RUN_SCRIPT=$(CURDIR)/flow/$(5) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SPEF=$(2)/6_final.spef ECO_SETUP_MARGIN=$(6) ECO_HOLD_MARGIN=$(7) ECO_SLEW_MARGIN=$(8) run
	test -f $$@

$(STAMPS)/sart_$(1)_6_final.sha256: $(STAMPS)/sart_$(1)_6_1_fill.sha256

$(BUILD_DIR)/sart/results/asap7/sart/$(1)/6_final.odb: $(STAMPS)/sart_$(1)_6_final.sha256 | \
		$(BUILD_DIR)/sart/results/asap7/sart/$(1)/6_1_fill.odb
	$(top_orfs) FLOW_VARIANT=$(1) do-6_final.sdc do-6_report

$(STAMPS)/sart_$(1)_6_final_gds.sha256: $(STAMPS)/sart_$(1)_6_final.sha256 $(TILE_VIEWS)/6_final.gds

$(BUILD_DIR)/sart/results/asap7/sart/$(1)/6_final.gds: $(STAMPS)/sart_$(1)_6_final_gds.sha256 | \
		$(BUILD_DIR)/sart/results/asap7/sart/$(1)/6_final.odb
	$(top_orfs) FLOW_VARIANT=$(1) do-gds
endef

# The first round repairs on the routed top with margins of 8 ps: in r15, with 5 ps, sign-off read
# setup and hold up to 5.7 ps below the ECO's own view, whose new nets carry global-route estimates.
$(eval $(call eco_round,$(ECO_VARIANT),$(TOP),$(TOP_STAMPS)_6_final.sha256,$(TOP)/6_final.odb,eco.tcl,$(ECO_MARGIN),$(ECO_MARGIN),$(ECO_SLEW_MARGIN)))

# ECO, SECOND ROUND
# The first round's result is repaired again on its own extracted parasitics (flow/eco_round2.tcl),
# with the tiles' clock-to-output arcs derated for the boundary correlation's difference, and every
# net is routed again in detail on the guides that the database keeps.
# Its slew margin is 10 %: the parasitics are extracted. Its setup margin is 10 ps, against 8 ps in
# the first round, for the detailed route that follows it; hold keeps 8 ps.
ECO2_SETUP_MARGIN := 10
ECO2_SLEW_MARGIN := 10
$(eval $(call eco_round,$(ECO2_VARIANT),$(TOP_ECO),$(ECO_STAMPS)_6_final_gds.sha256,$(TOP_ECO)/6_final.gds,eco_round2.tcl,$(ECO2_SETUP_MARGIN),$(ECO_MARGIN),$(ECO2_SLEW_MARGIN)))

# ECO, THIRD ROUND
# Pins that the second round's detailed route left near the slew limit get faster threshold voltages
# on their drivers, and paths under the hold margin slower ones on their data path's cells
# (flow/eco_round3.tcl), without moving a cell or a wire. Sign-off reads this variant.
# Its slew margin is 5 %: the second round's extraction is the layout that sign-off reads.
ECO3_VARIANT ?= eco3
TOP_ECO3 := $(BUILD_DIR)/sart/results/asap7/sart/$(ECO3_VARIANT)
ECO3_SLEW_MARGIN := 5
$(eval $(call eco_round,$(ECO3_VARIANT),$(TOP_ECO2),$(ECO2_STAMPS)_6_final_gds.sha256,$(TOP_ECO2)/6_final.gds,eco_round3.tcl,$(ECO2_SETUP_MARGIN),$(ECO_MARGIN),$(ECO3_SLEW_MARGIN)))
TOP_FINAL := $(TOP_ECO3)

top-eco: $(TOP_ECO3)/6_final.gds

clean-top:
	rm -rf $(BUILD_DIR)/sart

# BUMPS
# Sign-off feeds the grid at the points under the bump pads. They follow the die and the grid only, so
# the table is committed beside the configuration and rebuilt when the floorplan moves.
top-bumps: $(TOP)/2_floorplan.odb flow/sart/bumps.tcl
	mkdir -p $(TOP_POWER)
	FLOOR_DB=$(TOP)/2_floorplan.odb POWER_DIR=$(TOP_POWER) SUPPLY_VOLTS=0.70 BUMPS_TOML=signoff/sart.power.toml \
	  $(OPENROAD) -no_init -threads $(TOP_THREADS) -exit -log $(TOP_POWER)/bumps.log flow/sart/bumps.tcl

# EARLY IR
# Static drop on the floorplan's grid, fed at the same bump points as sign-off.
top-ir-early: top-bumps flow/sart/ir_early.tcl
	FLOOR_DB=$(TOP)/2_floorplan.odb POWER_DIR=$(TOP_POWER) SUPPLY_VOLTS=0.70 \
	  PLATFORM_DIR=$(PLATFORM_DIR) LIMITS_FILE=signoff/sart.limits.toml \
	  TYPICAL_LIBS="$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*)" \
	  $(OPENROAD) -no_init -threads $(TOP_THREADS) -exit -log $(TOP_POWER)/ir_early.log flow/sart/ir_early.tcl

# PICTURES
# The routed layout of each level, for the run records.
PICTURE_DIR := $(BUILD_DIR)/pictures
picture = mkdir -p $(PICTURE_DIR); LAYOUT_DB=$(1) PICTURE=$(PICTURE_DIR)/$(2) PICTURE_UM_PER_PIXEL=$(3) \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl

top-picture: $(TOP_FINAL)/6_final.odb flow/picture.tcl
	$(call picture,$<,sart_routed.png,0.5)

tile-picture: $(TILE)/6_final.odb flow/picture.tcl
	$(call picture,$<,sart_tile_routed.png,0.3)

# The README's picture comes from the merged GDS, so that the tiles show their contents.
top-gds-picture: $(TOP_FINAL)/6_final.gds flow/gds_picture.py
	mkdir -p $(PICTURE_DIR)
	$(PYTHON_EXE) flow/gds_picture.py $< $(PICTURE_DIR)/sart_gds.png 640

# CHECKS
check-floorplan-top: $(TOP)/3_place.odb
	PLACED_DB=$(TOP)/3_place.odb $(OPENROAD) -no_init -threads $(TOP_THREADS) -exit scripts/check_floorplan_top.tcl
