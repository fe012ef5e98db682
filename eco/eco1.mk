# ============================================================================
# eco1.mk               Release 1.1: held knot slope, as an ECO on 1.0
# ============================================================================

ECO1_DIR       = build/eco1
ECO1_SRC       = $(ECO1_DIR)/src
ECO1_WORK      = $(ECO1_DIR)/work
ECO1_NETLIST   = $(ECO1_DIR)/synth/txlin.v
ECO1_PATCH     = eco/knot_pair.patch
ECO1_DESIGN    = eco/design.json
ECO1_REPORT    = $(ECO1_WORK)/patch.json
ECO1_CHAINS    = $(ECO1_DIR)/scan_chains.tsv
ECO1_ROUTED_DB = $(ECO1_DIR)/routed.odb
ECO1_SPEF      = $(ECO1_DIR)/extracted
ECO1_FUNC_DB   = $(ECO1_DIR)/swap_func.odb
ECO1_ECO_DB    = $(ECO1_DIR)/swapped.odb
ECO1_FINAL_DIR = $(ECO1_DIR)/final
ECO1_FINAL_DB  = $(ECO1_FINAL_DIR)/txlin.odb
ECO1_FINAL_GDS = $(ECO1_FINAL_DIR)/txlin.gds
ECO1_VIEW_DIR  = $(ECO1_DIR)/views
ECO1_FROZEN    = signoff/txlin_eco1_frozen.toml

# The hold margin of the patch's endpoints before routing and the wire
# capacitance per micron of its new nets are derived in the run record.
export ECO1_HOLD_MARGIN_PS ?= 10
export ECO1_WIRE_FF_PER_UM ?= 0.20

ECO1_SOURCES = $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.py tests/cases/*.hex tests/cases/*.sv)
ECO1_SCRIPTS = eco/script.py eco/netlist.py eco/cone_copy.py eco/place_cells.py eco/hookup.py eco/changes.py \
               eco/spef_without.py eco/repair_hold.tcl eco/refill.tcl
ECO1_ROUTE_SCRIPTS = eco/script.py eco/wires.py eco/route_rounds.py eco/route_changed.py eco/route_changed.tcl \
               eco/check_routes.tcl
ECO1_ROUTE_WORK = $(ECO1_DIR)/route
# Rounds of route and rule check before the route stage gives up
export ECO1_ROUTE_ROUNDS ?= 10
ODB_PY       = openroad -python -no_init -threads $(NUM_THREADS) -exit

.PHONY: eco1 eco1-src eco1-synth eco1-patch eco1-route eco1-frozen eco1-close eco1-final eco1-views eco1-signoff

eco1: eco1-final

# ----------------------------------------------------------------------------
# Patched sources and their synthesis
# ----------------------------------------------------------------------------

eco1-src:
	@$(STAGE) eco1_src \
	  --in "$(ECO1_SOURCES) $(ECO1_PATCH)" --vars "" \
	  --out "$(ECO1_SRC)/rtl/txlin_ring_node.sv" -- \
	  bash -c 'set -e; rm -rf $(ECO1_SRC); mkdir -p $(ECO1_SRC); \
	    cp -r rtl tb model tests $(ECO1_SRC)/; \
	    patch -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $(ECO1_PATCH)'

ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')

eco1-synth: eco1-src
	@RTL_FILES="$(ECO1_RTL)" SYNTH_NETLIST=$(ECO1_NETLIST) $(STAGE) eco1_synth \
	  --in "$(ECO1_SRC)/rtl/txlin_ring_node.sv $(ECO1_DESIGN) flow/synth.tcl" \
	  --vars "DESIGN_TOP POST_TAPS SYNTH_PERIOD_PS SYNTH_LIBS SYNTH_KEEP_LIBS SYNTH_MACRO_LIBS \
	          SYNTH_DRIVER SYNTH_LOAD_FF SYNTH_TIEHI SYNTH_TIELO SYNTH_BUFFER SYNTH_DONT_USE RTL_FILES" \
	  --out "$(ECO1_NETLIST)" -- \
	  bash -c 'set -e; mkdir -p $(dir $(ECO1_NETLIST)); \
	    SYNTH_REPORT_DIR=$(ECO1_DIR)/synth yosys -q -l $(ECO1_DIR)/synth/yosys.log -c flow/synth.tcl'

# ----------------------------------------------------------------------------
# Patch, placement and hold before routing
# ----------------------------------------------------------------------------

ECO1_STEP = IN_DB=$(1) OUT_DB=$(2)

eco1-patch: eco1-synth final eco
	@ECO1_LIBS="$(LIBS_TYPICAL) $(MACRO_LIB)" $(STAGE) eco1_patch \
	  --in "$(FINAL_DB) $(ECO1_NETLIST) $(REPORT_DIR)/scan_chains.tsv $(ECO_SPEF)_SS.spef $(ECO_SPEF)_FF.spef \
	        $(FUNC_SDC) $(SHIFT_SDC) $(ECO1_SCRIPTS) flow/layout_settings.tcl flow/clock_tools.tcl" \
	  --vars "$(BACKEND_VARS) LIBS_SLOW LIBS_TYPICAL SIGNAL_LAYERS ROUTE_THREADS ECO1_HOLD_MARGIN_PS ECO1_WIRE_FF_PER_UM" \
	  --out "$(ECO1_WORK)/7_filled.odb $(ECO1_CHAINS) $(ECO1_WORK)/changed.txt" -- \
	  bash -c 'set -e; rm -rf $(ECO1_WORK); mkdir -p $(ECO1_WORK); W=$(ECO1_WORK); \
	    IN_DB=$(FINAL_DB) OUT_DB=$$W/1_cones.odb ECO_NETLIST=$(ECO1_NETLIST) ECO_SCOPE=u_ring_node. \
	      ECO_PREFIX=eco1_ ECO_REPORT=$(ECO1_REPORT) ECO_LIBS="$$ECO1_LIBS" $(ODB_PY) eco/cone_copy.py; \
	    IN_DB=$$W/1_cones.odb OUT_DB=$$W/2_placed.odb ECO_REPORT=$(ECO1_REPORT) $(ODB_PY) eco/place_cells.py; \
	    IN_DB=$$W/2_placed.odb OUT_DB=$$W/3_hooked.odb ECO_REPORT=$(ECO1_REPORT) \
	      CHAINS_IN=$(REPORT_DIR)/scan_chains.tsv CHAINS_OUT=$(ECO1_CHAINS) $(ODB_PY) eco/hookup.py; \
	    START_DB=$(FINAL_DB) IN_DB=$$W/3_hooked.odb NETS_OUT=$$W/changed_3.txt PINS_OUT=$$W/endpoints.txt \
	      $(ODB_PY) eco/changes.py; \
	    pids=""; for corner in SS FF; do python3 eco/spef_without.py $(ECO_SPEF)_$$corner.spef $$W/held_$$corner.spef \
	      $$W/changed_3.txt $$W/changed_3.txt.removed & pids="$$pids $$!"; done; \
	    for pid in $$pids; do wait $$pid; done; \
	    IN_DB=$$W/3_hooked.odb OUT_DB=$$W/4_hold_func.odb ECO_MODE=func ECO_SDC=$(FUNC_SDC) \
	      SPEF_SLOW=$$W/held_SS.spef SPEF_FAST=$$W/held_FF.spef CHANGED_NETS=$$W/changed_3.txt ENDPOINTS=$$W/endpoints.txt \
	      ECO_WORK=$$W HOLD_MARGIN_PS=$(ECO1_HOLD_MARGIN_PS) WIRE_FF_PER_UM=$(ECO1_WIRE_FF_PER_UM) $(OPENROAD) eco/repair_hold.tcl; \
	    IN_DB=$$W/4_hold_func.odb OUT_DB=$$W/5_hold_shift.odb ECO_MODE=shift ECO_SDC=$(SHIFT_SDC) \
	      SPEF_SLOW=$$W/held_SS.spef SPEF_FAST=$$W/held_FF.spef CHANGED_NETS=$$W/changed_3.txt ENDPOINTS=$$W/endpoints.txt \
	      ECO_WORK=$$W HOLD_MARGIN_PS=$(ECO1_HOLD_MARGIN_PS) WIRE_FF_PER_UM=$(ECO1_WIRE_FF_PER_UM) $(OPENROAD) eco/repair_hold.tcl; \
	    IN_DB=$$W/5_hold_shift.odb OUT_DB=$$W/6_buffers.odb ECO_REPORT=$(ECO1_REPORT) $(ODB_PY) eco/place_cells.py; \
	    IN_DB=$$W/6_buffers.odb OUT_DB=$$W/7_filled.odb $(OPENROAD) eco/refill.tcl; \
	    START_DB=$(FINAL_DB) IN_DB=$$W/7_filled.odb NETS_OUT=$$W/changed.txt PINS_OUT=$$W/endpoints_final.txt \
	      $(ODB_PY) eco/changes.py'

# Route of the changed nets with every other wire held, in rounds of route
# and rule check (eco/route_rounds.py)
eco1-route: eco1-patch
	@$(STAGE) eco1_route \
	  --in "$(FINAL_DB) $(ECO1_WORK)/7_filled.odb $(ECO1_WORK)/changed.txt $(ECO1_REPORT) $(ECO1_ROUTE_SCRIPTS) \
	        flow/layout_settings.tcl" \
	  --vars "$(BACKEND_VARS) SIGNAL_LAYERS ROUTE_THREADS ECO1_ROUTE_ROUNDS" \
	  --out "$(ECO1_ROUTED_DB) $(ECO1_ROUTE_WORK)/rerouted.txt $(ECO1_ROUTE_WORK)/route_rounds.rpt" -- \
	  bash -c 'set -e; rm -rf $(ECO1_ROUTE_WORK); mkdir -p $(ECO1_ROUTE_WORK); \
	    START_DB=$(FINAL_DB) IN_DB=$(ECO1_WORK)/7_filled.odb OUT_DB=$(ECO1_ROUTED_DB) \
	      CHANGED_NETS=$(ECO1_WORK)/changed.txt ECO_REPORT=$(ECO1_REPORT) ECO_WORK=$(ECO1_ROUTE_WORK) \
	      ROUTE_ROUNDS=$(ECO1_ROUTE_ROUNDS) \
	      python3 eco/route_rounds.py'

# The frozen table of the ECO's sign-off follows from the patch. The stage
# checks that no unchanged net was rerouted and fails when the committed
# table differs from the one that it writes.
eco1-frozen: eco1-route
	@$(STAGE) eco1_frozen \
	  --in "$(FINAL_DB) $(ECO1_ROUTED_DB) $(ECO1_REPORT) $(ECO1_ROUTE_WORK)/rerouted.txt eco/frozen_table.py eco/script.py" \
	  --vars "" --out "$(ECO1_WORK)/frozen.toml" -- \
	  bash -c 'START_DB=$(FINAL_DB) IN_DB=$(ECO1_ROUTED_DB) ECO_REPORT=$(ECO1_REPORT) \
	    CHANGED_NETS=$(ECO1_ROUTE_WORK)/rerouted.txt OUT_TOML=$(ECO1_WORK)/frozen.toml ECO_WORK=$(ECO1_WORK) \
	    $(ODB_PY) eco/frozen_table.py'
	@cmp -s $(ECO1_WORK)/frozen.toml $(ECO1_FROZEN) || \
	  { echo "eco1: $(ECO1_FROZEN) differs from the patch's $(ECO1_WORK)/frozen.toml"; exit 1; }

# ----------------------------------------------------------------------------
# Extraction, threshold swaps and timing, as in the release's ECO stage
# ----------------------------------------------------------------------------

eco1-close: eco1-frozen
	@IN_DB=$(ECO1_ROUTED_DB) ECO_DIR=$(ECO1_DIR)/close HOLD_ECO_MARGIN_PS=$(HOLD_ECO_MARGIN_PS) \
	RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(STAGE) eco1_close \
	  --in "$(ECO1_ROUTED_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/eco.tcl flow/eco_extract.tcl flow/mode_timing.tcl \
	        flow/clock_tools.tcl flow/layout_settings.tcl" \
	  --vars "$(BACKEND_VARS) LIBS_TYPICAL FUNC_SDC SHIFT_SDC HOLD_ECO_MARGIN_PS RCX_RULES" \
	  --out "$(ECO1_ECO_DB) $(ECO1_DIR)/close.rpt" -- \
	  bash -c 'set -e; D=$(ECO1_DIR)/close; mkdir -p $$D; \
	    IN_DB=$(ECO1_ROUTED_DB) SPEF_PREFIX=$(ECO1_SPEF) $(OPENROAD) flow/eco_extract.tcl; \
	    IN_DB=$(ECO1_ROUTED_DB) OUT_DB=$(ECO1_FUNC_DB) ECO_MODE=func ECO_SDC=$(FUNC_SDC) ECO_SPEF=$(ECO1_SPEF) \
	      ECO_DIR=$$D $(OPENROAD) flow/eco.tcl; \
	    IN_DB=$(ECO1_FUNC_DB) OUT_DB=$(ECO1_ECO_DB) ECO_MODE=shift ECO_SDC=$(SHIFT_SDC) ECO_SPEF=$(ECO1_SPEF) \
	      ECO_DIR=$$D $(OPENROAD) flow/eco.tcl; \
	    pids=""; for mode in func shift; do for corner in $(ECO_CORNERS); do \
	      IN_DB=$(ECO1_ECO_DB) MODE_SDC=$$( [[ $$mode == func ]] && echo $(FUNC_SDC) || echo $(SHIFT_SDC) ) \
	      CORNER=$$corner SPEF=$(ECO1_SPEF)_$$corner.spef REPORT=$$D/timing_$${mode}_$$corner.rpt NUM_THREADS=2 \
	        openroad -no_init -threads 2 -exit flow/mode_timing.tcl > $$D/timing_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	    done; done; \
	    for pid in $$pids; do wait $$pid; done; \
	    cat $$D/timing_*.log; \
	    cat $$D/eco_func.rpt $$D/eco_shift.rpt $$D/timing_*.rpt > $(ECO1_DIR)/close.rpt'

eco1-final: eco1-close
	@IN_DB=$(ECO1_ECO_DB) OUT_DB=$(ECO1_FINAL_DB) $(STAGE) eco1_final \
	  --in "$(ECO1_ECO_DB) flow/finish.tcl flow/layout_picture.tcl flow/stream_gds.sh" \
	  --vars "PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEF DESIGN_TOP NUM_THREADS" \
	  --out "$(ECO1_FINAL_DB) $(ECO1_FINAL_GDS)" -- \
	  bash -c 'set -e; mkdir -p $(ECO1_FINAL_DIR); $(OPENROAD) flow/finish.tcl; \
	    bash flow/stream_gds.sh $(basename $(ECO1_FINAL_DB)).def $(ECO1_FINAL_GDS)'

# ----------------------------------------------------------------------------
# Hand-off views of release 1.1
# ----------------------------------------------------------------------------

eco1-views: eco1-final $(VIEW_SEQ_LIBS)
	@mkdir -p $(ECO1_VIEW_DIR)
	@cp -p $(ECO1_FINAL_GDS) $(ECO1_VIEW_DIR)/txlin.gds
	@$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call eco1_view_session,$(mode),$(corner)))) true

eco1_view_session = IN_DB=$(ECO1_FINAL_DB) VIEW_DIR=$(ECO1_VIEW_DIR) VIEW_MODE=$(1) VIEW_CORNER=$(2) \
  VIEW_SDC=$(call view_sdc,$(1)) VIEW_LIBS="$(call view_libs,$(2))" \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(STAGE) eco1_views_$(1)_$(2) \
  --in "$(ECO1_FINAL_DB) $(call view_sdc,$(1)) $(call view_libs,$(2)) flow/views.tcl flow/layout_settings.tcl" \
  --vars "$(PLATFORM_VARS)" \
  --out "$(ECO1_VIEW_DIR)/txlin_$(1)_$(2).lib $(ECO1_VIEW_DIR)/txlin_$(1)_$(2)_hold.lib $(ECO1_VIEW_DIR)/txlin_$(1)_$(2).sdc \
         $(ECO1_VIEW_DIR)/txlin_$(2).spef \
         $(if $(filter funcTYPICAL,$(1)$(2)),$(ECO1_VIEW_DIR)/txlin.lef $(ECO1_VIEW_DIR)/txlin.v)" -- \
  $(OPENROAD) flow/views.tcl &&

# ----------------------------------------------------------------------------
# Sign-off of release 1.1, own checks and the views check on its database
# ----------------------------------------------------------------------------

ECO1_CHECKS = CHECKS_DIR=build/checks-eco1 CHECK_FINAL_DB=$(ECO1_FINAL_DB) CHECK_SCAN_DB=$(ECO1_FINAL_DB) \
  CHECK_CHAINS=$(ECO1_CHAINS) CHECK_SPEF_DIR=build/signoff/txlin_eco1/parasitics \
  CHECK_REPAIR_LOGS="$(CHECK_REPAIR_LOGS) $(LOG_DIR)/eco1_patch.log" CHECK_VIEWS_SOURCE=$(ECO1_VIEW_DIR) \
  CHECK_FOUR_STATE_ARGS=--replace=rtl/txlin_ring_node.sv=$(ECO1_SRC)/rtl/txlin_ring_node.sv

eco1-signoff: eco1-final eco1-views
	status=0; signoff run signoff/txlin_eco1.toml -j $(NUM_THREADS) || status=1; \
	$(MAKE) own-checks $(ECO1_CHECKS) || status=1; $(MAKE) check-views $(ECO1_CHECKS) || status=1; exit $$status
