# ============================================================================
# backend.mk            Clock tree, routing and final views
# ============================================================================

CTS_DB       = $(BUILD_DIR)/6_cts.odb
GRT_DB       = $(BUILD_DIR)/7_grt.odb
ROUTE_DB     = $(BUILD_DIR)/8_route.odb
FINAL_DIR    = $(BUILD_DIR)/final
FINAL_DB     = $(FINAL_DIR)/txlin.odb
FINAL_GDS    = $(FINAL_DIR)/txlin.gds

BACKEND_VARS = $(PLATFORM_VARS) LIBS_FAST RC_SETUP FLOW_SDC REPORT_DIR

.PHONY: cts grt route final

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

cts: place
	@IN_DB=$(PLACED_DB) OUT_DB=$(CTS_DB) $(STAGE) cts \
	  --in "$(PLACED_DB) $(FLOW_SDC) flow/cts.tcl flow/clock_tools.tcl flow/layout_settings.tcl" \
	  --vars "$(BACKEND_VARS)" \
	  --out "$(CTS_DB)" -- \
	  $(OPENROAD) flow/cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

grt: cts
	@IN_DB=$(CTS_DB) OUT_DB=$(GRT_DB) $(STAGE) grt \
	  --in "$(CTS_DB) $(FLOW_SDC) flow/route_global.tcl flow/clock_tools.tcl flow/layout_settings.tcl" \
	  --vars "$(BACKEND_VARS) SIGNAL_LAYERS" \
	  --out "$(GRT_DB)" -- \
	  $(OPENROAD) flow/route_global.tcl

# Detailed routing is most of the flow's time and runs alone, so it has a
# thread count of its own, pinned like the others.
route: grt
	@IN_DB=$(GRT_DB) OUT_DB=$(ROUTE_DB) $(STAGE) route \
	  --in "$(GRT_DB) $(FLOW_SDC) flow/route_detail.tcl flow/clock_tools.tcl flow/layout_settings.tcl" \
	  --vars "$(BACKEND_VARS) SIGNAL_LAYERS ROUTE_THREADS" \
	  --out "$(ROUTE_DB)" -- \
	  openroad -no_init -threads $(ROUTE_THREADS) -exit flow/route_detail.tcl

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------

final: route
	@IN_DB=$(ROUTE_DB) OUT_DB=$(FINAL_DB) $(STAGE) final \
	  --in "$(ROUTE_DB) flow/finish.tcl flow/layout_picture.tcl flow/stream_gds.sh" \
	  --vars "PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEF DESIGN_TOP NUM_THREADS" \
	  --out "$(FINAL_DB) $(FINAL_GDS)" -- \
	  bash -c 'set -e; mkdir -p $(FINAL_DIR); $(OPENROAD) flow/finish.tcl; \
	    bash flow/stream_gds.sh $(basename $(FINAL_DB)).def $(FINAL_GDS)'

# ----------------------------------------------------------------------------
# Static IR estimate on the placed database
# ----------------------------------------------------------------------------

.PHONY: ir
ir: place
	@IN_DB=$(PLACED_DB) $(STAGE) ir \
	  --in "$(PLACED_DB) $(FLOW_SDC) flow/ir_estimate.tcl flow/layout_settings.tcl" \
	  --vars "$(PLATFORM_VARS) LIBS_TYPICAL SUPPLY_LAYERS FLOW_SDC REPORT_DIR" \
	  --out "$(REPORT_DIR)/6_ir.rpt $(REPORT_DIR)/6_sources.toml" -- \
	  $(OPENROAD) flow/ir_estimate.tcl

# ----------------------------------------------------------------------------
# Hand-off views: LEF, netlist, SPEF, Liberty and SDC per mode and corner
# ----------------------------------------------------------------------------

VIEW_DIR     = $(BUILD_DIR)/views
VIEW_CORNERS = SLOW TYPICAL FAST
VIEW_MODES   = func shift

.PHONY: views
views: final
	@for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    sdc=$$( [[ $$mode == func ]] && echo $(FUNC_SDC) || echo $(SHIFT_SDC) ); \
	    IN_DB=$(FINAL_DB) VIEW_DIR=$(VIEW_DIR) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC=$$sdc \
	    RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(STAGE) views_$${mode}_$$corner \
	      --in "$(FINAL_DB) $$sdc flow/views.tcl" \
	      --vars "$(PLATFORM_VARS) LIBS_$$corner" \
	      --out "$(VIEW_DIR)/txlin_$${mode}_$$corner.lib" -- \
	      $(OPENROAD) flow/views.tcl || exit 1; \
	  done; \
	done
