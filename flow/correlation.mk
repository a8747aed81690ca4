.PHONY: boundary-correlation boundary-correlation-case

# BOUNDARY CORRELATION
# The top's sign-off netlist and SPEF are timed twice in func mode, setup at SS and hold at FF. The
# hierarchical run reads each tile as its Liberty model, as sign-off does, and the flat run reads the
# tile's netlist and SPEF, as flat-timing does. The flat run picks the 20 worst boundary paths each way,
# so it goes first, and a path that the model reads more than 2 ps better than the flat netlist fails.
# The hierarchical run also holds the transition at each tile's clock pin to the figure that its view
# was written at (flow/sart_tile/timing_model.tcl): at most that figure at SS, at least it at FF.
BOUNDARY_DIR ?= $(CHECKS_DIR)/boundary_correlation
BOUNDARY_THREADS ?= 3

# The flat view reads flat-spef's copies of the SPEFs, and the hierarchical view the top's SPEF as
# sign-off does.
boundary_top_spef = $(if $(filter flat,$(2)),$(FLAT_SPEF_DIR)/sart_$(FLAT_SPEF_$(1)).spef,$(FLAT_DIR)/sart/parasitics/$(FLAT_SPEF_$(1)).spef)

# $(call boundary_correlation,CORNER,VIEW,DIR,OVERRIDES)
boundary_correlation = CORNER=$(1) VIEW=$(2) SDC_FILE=constraints/sart.func.sdc LIB_FILES='$(FLAT_LIBS_$(1))' \
	TOP_NETLIST=$(FLAT_DIR)/sart/layout/final.v TILE_NETLIST=$(FLAT_DIR)/sart_tile/layout/final.v \
	TOP_SPEF=$(call boundary_top_spef,$(1),$(2)) \
	TILE_SPEF=$(FLAT_SPEF_DIR)/sart_tile_$(FLAT_SPEF_$(1)).spef TILE_LIB=$(TILE_VIEWS)/sart_tile_$(1).lib \
	TILE_VIEW_SCRIPT=flow/sart_tile/timing_model.tcl \
	PATHS_FILE=$(3)/flat_paths_$(1).tcl TABLE_FILE=$(3)/$(1).rst \
	$(4) $(STA) -no_init -threads $(BOUNDARY_THREADS) -exit scripts/boundary_correlation.tcl

boundary-correlation: flat-spef
	rm -rf $(BOUNDARY_DIR)
	mkdir -p $(BOUNDARY_DIR)
	@status=0; \
	$(foreach corner,slow fast,$(foreach view,flat hier, \
	  $(call boundary_correlation,$(corner),$(view),$(BOUNDARY_DIR)) > $(BOUNDARY_DIR)/$(view)_$(corner).log 2>&1 || status=1; \
	  grep -E '^(ok |FAIL|Error)' $(BOUNDARY_DIR)/$(view)_$(corner).log;)) \
	cat $(BOUNDARY_DIR)/slow.rst $(BOUNDARY_DIR)/fast.rst > $(CHECKS_DIR)/boundary_correlation.rst || status=1; \
	if [ $$status -ne 0 ]; then \
	  echo "FAIL boundary-correlation: see $(BOUNDARY_DIR)"; exit 1; \
	fi; \
	echo "ok   boundary-correlation: table in $(CHECKS_DIR)/boundary_correlation.rst"

# The case makes the slow model 20 ps optimistic on every setup path across the boundary: smaller
# input setup checks and earlier outputs. The model as written is timed first with no limit, and the
# edited one is then held within 10 ps of its worst difference, so that only the edit can fail it.
# Failures of the runs on the model as written are boundary-correlation's to report, and the case
# reads only their paths and worst difference. A second case says that the slow view was written at a
# 40 ps clock edge, faster than the top's tile clock pins, which the window check must refuse.
BOUNDARY_CASE_DIR = $(CHECKS_DIR)/boundary_correlation_case

boundary-correlation-case: flat-spef
	rm -rf $(BOUNDARY_CASE_DIR)
	mkdir -p $(BOUNDARY_CASE_DIR)
	$(PYTHON_EXE) tests/cases/optimistic_tile_model.py $(TILE_VIEWS)/sart_tile_slow.lib \
	  $(BOUNDARY_CASE_DIR)/sart_tile_slow.lib 20
	-$(call boundary_correlation,slow,flat,$(BOUNDARY_CASE_DIR)) > $(BOUNDARY_CASE_DIR)/flat_slow.log 2>&1
	-$(call boundary_correlation,slow,hier,$(BOUNDARY_CASE_DIR),TOLERANCE_PS=1000) \
	  > $(BOUNDARY_CASE_DIR)/hier_slow.log 2>&1
	@worst=$$(sed -n 's/^ok .* boundary paths more than .* at most \(-\{0,1\}[0-9.]*\) ps$$/\1/p' \
	  $(BOUNDARY_CASE_DIR)/hier_slow.log); \
	if [ -z "$$worst" ]; then echo "error: no worst difference in $(BOUNDARY_CASE_DIR)/hier_slow.log"; exit 1; fi; \
	$(call expect_failure,$(call boundary_correlation,slow,hier,$(BOUNDARY_CASE_DIR), \
	  TILE_LIB=$(BOUNDARY_CASE_DIR)/sart_tile_slow.lib TOLERANCE_PS=$$(awk "BEGIN {print $$worst + 10}")), \
	  $(BOUNDARY_CASE_DIR)/hier_slow_optimistic.log,^FAIL .* better than flat)
	sed 's/clock_pin_transition \[dict create slow [0-9.]*/clock_pin_transition [dict create slow 40.0/' \
	  flow/sart_tile/timing_model.tcl > $(BOUNDARY_CASE_DIR)/timing_model_fast_edge.tcl
	@$(call expect_failure,$(call boundary_correlation,slow,hier,$(BOUNDARY_CASE_DIR), \
	  TILE_VIEW_SCRIPT=$(BOUNDARY_CASE_DIR)/timing_model_fast_edge.tcl TOLERANCE_PS=1000), \
	  $(BOUNDARY_CASE_DIR)/hier_slow_clock_edge.log,^FAIL .* tile clock pins .* at most the view.s 40.0 ps)
