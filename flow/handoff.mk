.PHONY: handoff handoff-compare handoff-compare-case handoff-abstract-case

# HAND-OFF
# Both levels' views for chip integration in one folder, with a manifest of every file: its size,
# SHA-256 and the run that it came from. The tile's come from its base run and tile-views, the top's
# from the variant that sign-off reads, the ECO's result.
HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_THREADS ?= 3
VIEW_CORNERS := slow fast typical

handoff_openroad = $(OPENROAD) -no_init -threads $(HANDOFF_THREADS) -exit

# The final stage writes these beside its database.
$(TILE)/6_final.v $(TILE)/6_final.spef $(TILE)/6_final.sdc: $(TILE)/6_final.odb ;
$(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef $(TOP_FINAL)/6_final.sdc: $(TOP_FINAL)/6_final.odb ;

# TILE
TILE_HANDOFF := $(addprefix $(HANDOFF)/sart_tile,.gds .lef $(VIEW_CORNERS:%=_%.lib) .v _physical.v .spef \
	.func.sdc .shift.sdc $(if $(wildcard $(TILE)/6_final.sdc),_final.sdc))

$(HANDOFF)/sart_tile.gds: $(TILE)/6_final.gds
	mkdir -p $(HANDOFF_LOGS)
	cp $< $@

# The tile's abstract and Liberty views are those that the top was built on.
$(HANDOFF)/sart_tile.lef: $(TILE)/sart_tile.views flow/check_abstract.sh
	mkdir -p $(HANDOFF_LOGS)
	cp $(TILE)/sart_tile.lef $@
	flow/check_abstract.sh $@ M6

$(VIEW_CORNERS:%=$(HANDOFF)/sart_tile_%.lib): $(HANDOFF)/sart_tile_%.lib: $(TILE)/sart_tile.views
	mkdir -p $(HANDOFF_LOGS)
	cp $(TILE)/sart_tile_$*.lib $@

$(HANDOFF)/sart_tile.v: $(TILE)/6_final.v
	mkdir -p $(HANDOFF_LOGS)
	cp $< $@

$(HANDOFF)/sart_tile_physical.v: $(TILE)/6_final.odb flow/handoff_netlist.tcl
	mkdir -p $(HANDOFF_LOGS)
	VIEW_DB=$< NETLIST=$@ $(handoff_openroad) -log $(HANDOFF_LOGS)/sart_tile_physical.log flow/handoff_netlist.tcl

$(HANDOFF)/sart_tile.spef: $(TILE)/6_final.spef
	mkdir -p $(HANDOFF_LOGS)
	cp $< $@

$(HANDOFF)/sart_tile_final.sdc: $(TILE)/6_final.sdc
	mkdir -p $(HANDOFF_LOGS)
	cp $< $@

# TOP
# Each corner's model loads that corner's cell libraries and the tile's view of the same corner.
TOP_HANDOFF := $(addprefix $(HANDOFF)/sart,.gds .lef $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%_hold.lib) .v _physical.v .spef \
	.func.sdc .shift.sdc $(if $(wildcard $(TOP_FINAL)/6_final.sdc),_final.sdc))
TOP_VIEW_LIBS_slow = $(call orfs_var,sart,WC_NLDM_LIB_FILES) $(TILE_VIEWS)/sart_tile_slow.lib
TOP_VIEW_LIBS_fast = $(call orfs_var,sart,BC_NLDM_LIB_FILES) $(TILE_VIEWS)/sart_tile_fast.lib
TOP_VIEW_LIBS_typical = $(call orfs_var,sart,TC_NLDM_LIB_FILES) $(TILE_VIEWS)/sart_tile_typical.lib

$(HANDOFF)/sart.gds: $(TOP_FINAL)/6_final.gds
	mkdir -p $(HANDOFF_LOGS)
	cp $< $@

$(HANDOFF)/sart.lef: $(TOP_FINAL)/6_final.odb flow/sart/abstract.tcl flow/check_abstract.sh
	mkdir -p $(HANDOFF_LOGS)
	VIEW_DB=$< VIEW_DIR=$(HANDOFF) SUPPLY_PIN_LAYER=M9 \
	  $(handoff_openroad) -log $(HANDOFF_LOGS)/sart_abstract.log flow/sart/abstract.tcl
	flow/check_abstract.sh $@ M9

# One session per corner: with several corners loaded, write_timing_model gives every model the slow
# corner's clock-to-output. The model is then calibrated at its ports against the routed block into a
# setup view (sart_CORNER.lib, read for max paths) and a hold view (sart_CORNER_hold.lib, min paths).
VIEW_SETUP_MARGIN_PS := 2
VIEW_HOLD_MARGIN_PS := 12

$(VIEW_CORNERS:%=$(HANDOFF)/sart_%_hold.lib): $(HANDOFF)/sart_%_hold.lib: $(HANDOFF)/sart_%.lib ;

$(VIEW_CORNERS:%=$(HANDOFF)/sart_%.lib): $(HANDOFF)/sart_%.lib: $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.spef \
		$(TOP_FINAL)/6_final.v $(TILE)/sart_tile.views flow/sart/timing_model.tcl flow/sart/views.sdc \
		flow/sart/calibrate_view.tcl flow/view_ports.tcl constraints/sart.func.sdc
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF_CHECKS)/$*
	VIEW_DB=$< VIEW_SPEF=$(TOP_FINAL)/6_final.spef VIEW_DIR=$(HANDOFF) VIEW_CORNER=$* \
	  VIEW_LIBS='$(TOP_VIEW_LIBS_$*)' VIEW_SDC=flow/sart/views.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(handoff_openroad) -log $(HANDOFF_LOGS)/sart_$*.log flow/sart/timing_model.tcl
	VIEW_LIB=$@ VIEW_HOLD_LIB=$(HANDOFF)/sart_$*_hold.lib VIEW_CELL=sart DESIGN=sart \
	  DESIGN_LIBS='$(TOP_VIEW_LIBS_$*)' SDC_FILE=constraints/sart.func.sdc NETLIST=$(TOP_FINAL)/6_final.v \
	  SPEF=$(TOP_FINAL)/6_final.spef PORTS='ingest_* image_* done apb_*' WORK_DIR=$(HANDOFF_CHECKS)/$* \
	  SETUP_MARGIN_PS=$(VIEW_SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(VIEW_HOLD_MARGIN_PS) \
	  $(STA) -no_init -threads $(HANDOFF_THREADS) -exit flow/sart/calibrate_view.tcl > $(HANDOFF_LOGS)/sart_$*_calibrate.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_LOGS)/sart_$*_calibrate.log; rm -f $@; exit 1; }
	grep '^calibrate_view' $(HANDOFF_LOGS)/sart_$*_calibrate.log

$(HANDOFF)/sart.v: $(TOP_FINAL)/6_final.v
	mkdir -p $(HANDOFF_LOGS)
	cp $< $@

$(HANDOFF)/sart_physical.v: $(TOP_FINAL)/6_final.odb flow/handoff_netlist.tcl
	mkdir -p $(HANDOFF_LOGS)
	VIEW_DB=$< NETLIST=$@ $(handoff_openroad) -log $(HANDOFF_LOGS)/sart_physical.log flow/handoff_netlist.tcl

$(HANDOFF)/sart.spef: $(TOP_FINAL)/6_final.spef
	mkdir -p $(HANDOFF_LOGS)
	cp $< $@

$(HANDOFF)/sart_final.sdc: $(TOP_FINAL)/6_final.sdc
	mkdir -p $(HANDOFF_LOGS)
	cp $< $@

# CONSTRAINTS
$(HANDOFF)/%.sdc: constraints/%.sdc
	mkdir -p $(HANDOFF_LOGS)
	cp $< $@

# MANIFEST
HANDOFF_ENTRIES := \
	sart_tile.gds=$(TILE)/6_final.gds \
	sart_tile.lef=$(TILE)/sart_tile.lef \
	$(foreach corner,$(VIEW_CORNERS),sart_tile_$(corner).lib=$(TILE)/sart_tile_$(corner).lib) \
	sart_tile.v=$(TILE)/6_final.v \
	sart_tile_physical.v=$(TILE)/6_final.odb \
	sart_tile.spef=$(TILE)/6_final.spef \
	sart_tile.func.sdc=constraints/sart_tile.func.sdc \
	sart_tile.shift.sdc=constraints/sart_tile.shift.sdc \
	$(if $(wildcard $(TILE)/6_final.sdc),sart_tile_final.sdc=$(TILE)/6_final.sdc) \
	sart.gds=$(TOP_FINAL)/6_final.gds \
	sart.lef=$(TOP_FINAL)/6_final.odb \
	$(foreach corner,$(VIEW_CORNERS),sart_$(corner).lib=$(TOP_FINAL)/6_final.odb+$(TOP_FINAL)/6_final.spef+$(TILE)/sart_tile_$(corner).lib) \
	$(foreach corner,$(VIEW_CORNERS),sart_$(corner)_hold.lib=$(TOP_FINAL)/6_final.odb+$(TOP_FINAL)/6_final.spef+$(TILE)/sart_tile_$(corner).lib) \
	sart.v=$(TOP_FINAL)/6_final.v \
	sart_physical.v=$(TOP_FINAL)/6_final.odb \
	sart.spef=$(TOP_FINAL)/6_final.spef \
	sart.func.sdc=constraints/sart.func.sdc \
	sart.shift.sdc=constraints/sart.shift.sdc \
	$(if $(wildcard $(TOP_FINAL)/6_final.sdc),sart_final.sdc=$(TOP_FINAL)/6_final.sdc)

handoff: $(HANDOFF)/manifest.tsv

$(HANDOFF)/manifest.tsv: $(TILE_HANDOFF) $(TOP_HANDOFF) flow/handoff_manifest.sh
	flow/handoff_manifest.sh $(HANDOFF) $(HANDOFF_ENTRIES) > $@.partial
	mv $@.partial $@
	cat $@

# VIEW AGAINST SIGN-OFF
# The top's slow view, in a wrapper under sart.func.sdc, against the slack that the top's own
# sign-off timed at the ingest, image, done and APB ports, so sign-off's run comes first. The hold view
# is read for min paths. The case lowers every setup check of the setup view by 30 ps, so that it
# reads better and the comparison must fail.
HANDOFF_CHECKS := $(HANDOFF)/checks
compare_view = VIEW_LIB=$(1) VIEW_HOLD_LIB=$(HANDOFF)/sart_slow_hold.lib VIEW_CELL=sart DESIGN=sart DESIGN_LIBS='$(TOP_VIEW_LIBS_slow)' \
	SDC_FILE=constraints/sart.func.sdc SIGNOFF_DIR=$(BUILD_DIR)/signoff/sart MODE=func CORNER=SS \
	PORTS='ingest_* image_* done apb_*' TOLERANCE_PS=0.01 WORK_DIR=$(HANDOFF_CHECKS) \
	$(STA) -no_init -threads $(HANDOFF_THREADS) -exit scripts/compare_top_view.tcl

handoff-compare: $(HANDOFF)/sart_slow.lib scripts/compare_top_view.tcl flow/view_ports.tcl
	mkdir -p $(HANDOFF_CHECKS)
	$(call compare_view,$<)

handoff-compare-case: $(HANDOFF)/sart_slow.lib scripts/compare_top_view.tcl tests/cases/optimistic_view.py
	mkdir -p $(HANDOFF_CHECKS)
	python3 tests/cases/optimistic_view.py $< $(HANDOFF_CHECKS)/sart_slow_optimistic.lib 30
	@$(call expect_failure,$(call compare_view,$(HANDOFF_CHECKS)/sart_slow_optimistic.lib), \
	  $(HANDOFF_CHECKS)/compare_case.log,^FAIL compare_top_view: [0-9]* of the comparisons fail)

# The case drops the power pin of the top's abstract, so the abstract check must fail.
handoff-abstract-case: $(HANDOFF)/sart.lef
	mkdir -p $(HANDOFF_CHECKS)
	sed '/^ *PIN VDD$$/,/^ *END VDD$$/d' $< > $(HANDOFF_CHECKS)/sart_no_power_pin.lef
	@$(call expect_failure,flow/check_abstract.sh $(HANDOFF_CHECKS)/sart_no_power_pin.lef M9, \
	  $(HANDOFF_CHECKS)/abstract_case.log,^FAIL abstract .* 0 power)
