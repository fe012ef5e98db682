# ============================================================================
# backend.mk            Clock tree, routing and final views
# ============================================================================

CTS_DB       = $(BUILD_DIR)/6_cts.odb
GRT_DB       = $(BUILD_DIR)/7_grt.odb
ROUTE_DB     = $(BUILD_DIR)/8_route.odb
ECO_DB       = $(BUILD_DIR)/8_eco.odb
ECO_DIR      = $(BUILD_DIR)/eco
FINAL_DIR    = $(BUILD_DIR)/final
FINAL_DB     = $(FINAL_DIR)/txlin.odb
FINAL_GDS    = $(FINAL_DIR)/txlin.gds

BACKEND_VARS = $(PLATFORM_VARS) LIBS_FAST RC_SETUP FLOW_SDC REPORT_DIR

.PHONY: cts grt route eco final

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trees are built and repaired under the merged constraints, then hold
# is repaired in each sign-off mode with its own constraints.
CTS_MERGED_DB = $(BUILD_DIR)/6_1_cts_merged.odb
CTS_FUNC_DB   = $(BUILD_DIR)/6_2_hold_func.odb

cts: place
	@IN_DB=$(PLACED_DB) $(STAGE) cts \
	  --in "$(PLACED_DB) $(FLOW_SDC) $(FUNC_SDC) $(SHIFT_SDC) flow/cts.tcl flow/hold_modes.tcl \
	        flow/clock_tools.tcl flow/layout_settings.tcl" \
	  --vars "$(BACKEND_VARS) FUNC_SDC SHIFT_SDC" \
	  --out "$(CTS_DB)" -- \
	  bash -c 'set -e; OUT_DB=$(CTS_MERGED_DB) $(OPENROAD) flow/cts.tcl; \
	    IN_DB=$(CTS_MERGED_DB) OUT_DB=$(CTS_FUNC_DB) HOLD_MODE=func HOLD_SDC=$(FUNC_SDC) \
	      $(OPENROAD) flow/hold_modes.tcl; \
	    IN_DB=$(CTS_FUNC_DB) OUT_DB=$(CTS_DB) HOLD_MODE=shift HOLD_SDC=$(SHIFT_SDC) \
	      $(OPENROAD) flow/hold_modes.tcl'

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The nets that a mode holds constant are checked on the routed estimate,
# since the flow's repair sees them only under the merged constraints.
grt: cts
	@IN_DB=$(CTS_DB) OUT_DB=$(GRT_DB) $(STAGE) grt \
	  --in "$(CTS_DB) $(FLOW_SDC) $(FUNC_SDC) $(SHIFT_SDC) flow/route_global.tcl flow/constant_nets.tcl \
	        flow/clock_tools.tcl flow/layout_settings.tcl" \
	  --vars "$(BACKEND_VARS) SIGNAL_LAYERS" \
	  --out "$(GRT_DB) $(REPORT_DIR)/constant_nets.rpt" -- \
	  bash -c 'set -e; $(OPENROAD) flow/route_global.tcl; \
	    IN_DB=$(GRT_DB) PARASITICS=global_routing CLOCK_TREE_BUILT=1 $(OPENROAD) flow/constant_nets.tcl'

# Detailed routing is most of the flow's time and runs alone, so it has a
# thread count of its own, pinned like the others.
route: grt
	@IN_DB=$(GRT_DB) OUT_DB=$(ROUTE_DB) $(STAGE) route \
	  --in "$(GRT_DB) $(FLOW_SDC) flow/route_detail.tcl flow/clock_tools.tcl flow/layout_settings.tcl" \
	  --vars "$(BACKEND_VARS) SIGNAL_LAYERS ROUTE_THREADS" \
	  --out "$(ROUTE_DB)" -- \
	  openroad -no_init -threads $(ROUTE_THREADS) -exit flow/route_detail.tcl

# ----------------------------------------------------------------------------
# ECO on extracted parasitics
# ----------------------------------------------------------------------------

# The routed database is extracted as at sign-off, and hold misses left by
# the tree stage's repair are fixed by threshold swaps, one session for each
# mode. The swaps keep every footprint, so no wire changes and the same
# parasitics time the result, once in each mode at each corner.
HOLD_ECO_MARGIN_PS ?= 3
ECO_SPEF           = $(ECO_DIR)/routed
ECO_FUNC_DB        = $(ECO_DIR)/func.odb
ECO_CORNERS        = SS TT FF

eco: route
	@IN_DB=$(ROUTE_DB) ECO_DIR=$(ECO_DIR) HOLD_ECO_MARGIN_PS=$(HOLD_ECO_MARGIN_PS) \
	RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(STAGE) eco \
	  --in "$(ROUTE_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/eco.tcl flow/eco_extract.tcl flow/mode_timing.tcl \
	        flow/clock_tools.tcl flow/layout_settings.tcl" \
	  --vars "$(BACKEND_VARS) LIBS_TYPICAL FUNC_SDC SHIFT_SDC HOLD_ECO_MARGIN_PS RCX_RULES" \
	  --out "$(ECO_DB) $(REPORT_DIR)/8_eco.rpt" -- \
	  bash -c 'set -e; mkdir -p $(ECO_DIR); \
	    IN_DB=$(ROUTE_DB) SPEF_PREFIX=$(ECO_SPEF) $(OPENROAD) flow/eco_extract.tcl; \
	    IN_DB=$(ROUTE_DB) OUT_DB=$(ECO_FUNC_DB) ECO_MODE=func ECO_SDC=$(FUNC_SDC) ECO_SPEF=$(ECO_SPEF) \
	      $(OPENROAD) flow/eco.tcl; \
	    IN_DB=$(ECO_FUNC_DB) OUT_DB=$(ECO_DB) ECO_MODE=shift ECO_SDC=$(SHIFT_SDC) ECO_SPEF=$(ECO_SPEF) \
	      $(OPENROAD) flow/eco.tcl; \
	    for mode in func shift; do for corner in $(ECO_CORNERS); do \
	      IN_DB=$(ECO_DB) MODE_SDC=$$( [[ $$mode == func ]] && echo $(FUNC_SDC) || echo $(SHIFT_SDC) ) \
	      CORNER=$$corner SPEF=$(ECO_SPEF)_$$corner.spef REPORT=$(ECO_DIR)/timing_$${mode}_$$corner.rpt \
	        $(OPENROAD) flow/mode_timing.tcl; \
	    done; done; \
	    cat $(ECO_DIR)/eco_func.rpt $(ECO_DIR)/eco_shift.rpt $(ECO_DIR)/timing_*.rpt > $(REPORT_DIR)/8_eco.rpt'

# ----------------------------------------------------------------------------
# Timing by mode and corner
# ----------------------------------------------------------------------------

# The flow's own view of each sign-off mode on the final database, with
# sign-off's parasitics where a sign-off run has left them.
TIMING_SPEF_DIR ?= build/signoff/txlin/parasitics

.PHONY: timing-modes
timing-modes:
	@for mode in func shift; do for corner in $(ECO_CORNERS); do \
	  IN_DB=$(FINAL_DB) MODE_SDC=$$( [[ $$mode == func ]] && echo $(FUNC_SDC) || echo $(SHIFT_SDC) ) \
	  CORNER=$$corner REPORT=$(REPORT_DIR)/timing_$${mode}_$$corner.rpt \
	  $$( [[ -f $(TIMING_SPEF_DIR)/$$corner.spef ]] && echo SPEF=$(TIMING_SPEF_DIR)/$$corner.spef ) \
	    $(OPENROAD) flow/mode_timing.tcl > $(LOG_DIR)/timing_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------

final: eco
	@IN_DB=$(ECO_DB) OUT_DB=$(FINAL_DB) $(STAGE) final \
	  --in "$(ECO_DB) flow/finish.tcl flow/layout_picture.tcl flow/stream_gds.sh" \
	  --vars "PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEF DESIGN_TOP NUM_THREADS" \
	  --out "$(FINAL_DB) $(FINAL_GDS)" -- \
	  bash -c 'set -e; mkdir -p $(FINAL_DIR); $(OPENROAD) flow/finish.tcl; \
	    bash flow/stream_gds.sh $(basename $(FINAL_DB)).def $(FINAL_GDS)'

# ----------------------------------------------------------------------------
# Static IR estimate before routing
# ----------------------------------------------------------------------------

# Before the tree, each clock's whole switching power sits on its root gate
# (1.1 mW on one ICG), so the estimate reads the database of the tree stage.
.PHONY: ir
ir: cts
	@IN_DB=$(CTS_DB) $(STAGE) ir \
	  --in "$(CTS_DB) $(FLOW_SDC) flow/ir_estimate.tcl flow/layout_settings.tcl" \
	  --vars "$(PLATFORM_VARS) LIBS_TYPICAL SUPPLY_LAYERS FLOW_SDC REPORT_DIR" \
	  --out "$(REPORT_DIR)/6_ir.rpt $(REPORT_DIR)/6_sources.toml" -- \
	  $(OPENROAD) flow/ir_estimate.tcl

# ----------------------------------------------------------------------------
# Hand-off views: GDS, LEF, netlist, SPEF, Liberty and SDC per mode and corner
# ----------------------------------------------------------------------------

VIEW_DIR     = $(BUILD_DIR)/views
VIEW_CORNERS = SLOW TYPICAL FAST
VIEW_MODES   = func shift

# OpenSTA passes no clock edge through an ICG whose SE is held at 1 under
# the arc's Liberty 'when' condition, so in shift mode every register behind
# a clock gate would drop out of the models. The views and their check read
# copies of the sequential libraries without that condition.
VIEW_LIB_DIR  = $(BUILD_DIR)/views_liberty
VIEW_SEQ_LIBS = $(foreach lib,$(filter %.lib,$(LIBS_SLOW) $(LIBS_TYPICAL) $(LIBS_FAST)),$(VIEW_LIB_DIR)/$(notdir $(lib)))
view_libs     = $(foreach lib,$(LIBS_$(1)),$(if $(filter %.lib,$(lib)),$(VIEW_LIB_DIR)/$(notdir $(lib)),$(lib))) $(MACRO_LIB)

$(VIEW_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	@sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	@! cmp -s $< $@ || { echo "no ICG condition found in $<"; rm -f $@; exit 1; }

.PHONY: views
views: final $(VIEW_SEQ_LIBS)
	@mkdir -p $(VIEW_DIR)
	@cp -p $(FINAL_GDS) $(VIEW_DIR)/txlin.gds
	@$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_session,$(mode),$(corner)))) true

# $(call view_session,MODE,CORNER): one session writes the corner's SPEF,
# the mode's two models and its SDC, and the typical functional one also the
# LEF and netlist.
view_sdc     = $(if $(filter func,$(1)),$(FUNC_SDC),$(SHIFT_SDC))
view_session = IN_DB=$(FINAL_DB) VIEW_DIR=$(VIEW_DIR) VIEW_MODE=$(1) VIEW_CORNER=$(2) \
  VIEW_SDC=$(call view_sdc,$(1)) VIEW_LIBS="$(call view_libs,$(2))" \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(STAGE) views_$(1)_$(2) \
  --in "$(FINAL_DB) $(call view_sdc,$(1)) $(call view_libs,$(2)) flow/views.tcl flow/layout_settings.tcl" \
  --vars "$(PLATFORM_VARS)" \
  --out "$(VIEW_DIR)/txlin_$(1)_$(2).lib $(VIEW_DIR)/txlin_$(1)_$(2)_hold.lib $(VIEW_DIR)/txlin_$(1)_$(2).sdc \
         $(VIEW_DIR)/txlin_$(2).spef \
         $(if $(filter funcTYPICAL,$(1)$(2)),$(VIEW_DIR)/txlin.lef $(VIEW_DIR)/txlin.v)" -- \
  $(OPENROAD) flow/views.tcl &&

# ----------------------------------------------------------------------------
# Check of the views: a test top timed on the models and on netlist and SPEF
# ----------------------------------------------------------------------------

CHECK_VIEWS_DIR     ?= $(CHECKS_DIR)/views
CHECK_VIEWS_SOURCE  ?= $(VIEW_DIR)
CHECK_VIEWS_CORNERS  = SLOW FAST
CHECK_VIEWS_PAIRS    = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CHECK_VIEWS_CORNERS),$(mode):$(corner)))
VIEWS_TOP            = tests/cases/views_top
STA                  = sta -no_init -no_splash -threads $(NUM_THREADS) -exit

.PHONY: check-views
check-views: $(VIEW_SEQ_LIBS)
	@mkdir -p $(CHECK_VIEWS_DIR)
	@rm -f $(CHECK_VIEWS_DIR)/*.tsv $(CHECK_VIEWS_DIR)/netlist_pins.txt
	-@$(foreach pair,$(CHECK_VIEWS_PAIRS),$(foreach form,model flat,$(call check_views_session,$(form),$(subst :, ,$(pair))))) true
	$(call run_check,views_port_delta_ps,300,env CHECK_FORM=compare CHECK_WORK=$(CHECK_VIEWS_DIR) \
	  VIEW_DIR=$(CHECK_VIEWS_SOURCE) CHECK_PAIRS="$(CHECK_VIEWS_PAIRS)" $(STA) flow/check_views.tcl)

# $(call check_views_session,FORM,MODE CORNER); a session that fails leaves
# no table, and the comparison then fails.
check_views_session = { CHECK_FORM=$(1) CHECK_MODE=$(word 1,$(2)) CHECK_CORNER=$(word 2,$(2)) \
  CHECK_WORK=$(CHECK_VIEWS_DIR) VIEW_DIR=$(CHECK_VIEWS_SOURCE) CHECK_TOP=$(VIEWS_TOP) \
  CHECK_LIBS="$(call view_libs,$(word 2,$(2)))" CHECK_MODEL=$(CHECK_VIEWS_SOURCE)/txlin_$(word 1,$(2))_$(word 2,$(2)).lib \
  timeout 1800 $(STA) flow/check_views.tcl > $(CHECK_VIEWS_DIR)/$(1)_$(word 1,$(2))_$(word 2,$(2)).log 2>&1 \
  || echo "check-views: $(1) $(2) failed, log in $(CHECK_VIEWS_DIR)/$(1)_$(word 1,$(2))_$(word 2,$(2)).log"; };
