# ============================================================================
# Makefile              Build flow of the txlin block
# ============================================================================

SHELL := /bin/bash

include flow/config.mk

export DESIGN_TOP POST_TAPS NUM_THREADS ROUTE_THREADS BUILD_DIR REPORT_DIR LOG_DIR STAMP_DIR
export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_NAME MACRO_LEF MACRO_LIB RC_SETUP
export LIBS_SLOW LIBS_TYPICAL LIBS_FAST
export RTL_FILES SYNTH_NETLIST SYNTH_PERIOD_PS SYNTH_LIBS SYNTH_KEEP_LIBS SYNTH_MACRO_LIBS
export SYNTH_DRIVER SYNTH_LOAD_FF SYNTH_TIEHI SYNTH_TIELO SYNTH_BUFFER SYNTH_DONT_USE
export FLOW_SDC FUNC_SDC SHIFT_SDC
export CORE_UTILIZATION CORE_ASPECT SIGNAL_LAYERS SUPPLY_LAYERS
export SCAN_ENABLE SCAN_IN SCAN_OUT SCAN_CHAINS SCAN_BALANCE_PCT SCAN_LOCKUP
export SCAN_CLOCKS SCAN_SPLIT_GATED SCAN_SYNC_FIRST

# The layout picture is drawn without a display.
export QT_QPA_PLATFORM ?= offscreen

STAGE    = bash flow/stage.sh
OPENROAD = openroad -no_init -threads $(NUM_THREADS) -exit

FLOORPLAN_DB = $(BUILD_DIR)/1_floorplan.odb
PDN_DB       = $(BUILD_DIR)/2_pdn.odb
GPL_DB       = $(BUILD_DIR)/3_gpl.odb
STITCH_DB    = $(BUILD_DIR)/4_stitch.odb
PLACED_DB    = $(BUILD_DIR)/5_placed.odb

PLATFORM_VARS  = PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEF MACRO_LIB RC_SETUP \
                 LIBS_SLOW LIBS_TYPICAL LIBS_FAST NUM_THREADS
FLOORPLAN_VARS = CORE_UTILIZATION CORE_ASPECT SIGNAL_LAYERS SUPPLY_LAYERS MACRO_NAME
SCAN_VARS      = SCAN_ENABLE SCAN_IN SCAN_OUT SCAN_CHAINS SCAN_BALANCE_PCT SCAN_LOCKUP \
                 SCAN_CLOCKS SCAN_SPLIT_GATED SCAN_SYNC_FIRST

.PHONY: all synth floorplan pdn gpl stitch place flow ci signoff signoff-ci signoff-ci-eco1 \
        signoff-early check-floorplan clean-flow

all: final

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth:
	@$(STAGE) synth \
	  --in "$(RTL_FILES) flow/synth.tcl flow/synth_report.py" \
	  --vars "DESIGN_TOP POST_TAPS SYNTH_PERIOD_PS SYNTH_LIBS SYNTH_KEEP_LIBS SYNTH_MACRO_LIBS \
	          SYNTH_DRIVER SYNTH_LOAD_FF SYNTH_TIEHI SYNTH_TIELO SYNTH_BUFFER SYNTH_DONT_USE" \
	  --out "$(SYNTH_NETLIST) $(REPORT_DIR)/synth.rpt" -- \
	  bash -c 'set -e; mkdir -p $(dir $(SYNTH_NETLIST)); start=$$(date +%s); \
	    SYNTH_REPORT_DIR=$(REPORT_DIR) yosys -q -l $(LOG_DIR)/yosys.log -c flow/synth.tcl; \
	    python3 flow/synth_report.py --netlist $(SYNTH_NETLIST) --top $(DESIGN_TOP) \
	      --liberty $(SYNTH_LIBS) $(SYNTH_KEEP_LIBS) $(SYNTH_MACRO_LIBS) --macros $(MACRO_NAME) \
	      --label "POST_TAPS=$(POST_TAPS)" --seconds $$(( $$(date +%s) - start )) \
	      --out $(REPORT_DIR)/synth.rpt'

# ----------------------------------------------------------------------------
# Floorplan, power grid and global placement
# ----------------------------------------------------------------------------

LAYOUT_INPUTS = flow/layout_settings.tcl $(FLOW_SDC) flow/check_sdc.tcl

floorplan: synth
	@IN_NETLIST=$(SYNTH_NETLIST) OUT_DB=$(FLOORPLAN_DB) \
	$(STAGE) floorplan \
	  --in "$(SYNTH_NETLIST) flow/floorplan.tcl flow/floorplan.py flow/scan_swap.py $(LAYOUT_INPUTS)" \
	  --vars "$(PLATFORM_VARS) $(FLOORPLAN_VARS) SCAN_ENABLE" \
	  --out "$(FLOORPLAN_DB)" -- \
	  $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	@IN_DB=$(FLOORPLAN_DB) OUT_DB=$(PDN_DB) \
	$(STAGE) pdn \
	  --in "$(FLOORPLAN_DB) flow/pdn.tcl $(LAYOUT_INPUTS)" \
	  --vars "$(PLATFORM_VARS) SUPPLY_LAYERS MACRO_NAME" \
	  --out "$(PDN_DB)" -- \
	  $(OPENROAD) flow/pdn.tcl

gpl: pdn
	@IN_DB=$(PDN_DB) OUT_DB=$(GPL_DB) \
	$(STAGE) gpl \
	  --in "$(PDN_DB) flow/place_global.tcl $(LAYOUT_INPUTS)" \
	  --vars "$(PLATFORM_VARS) SIGNAL_LAYERS" \
	  --out "$(GPL_DB)" -- \
	  $(OPENROAD) flow/place_global.tcl

# ----------------------------------------------------------------------------
# Scan stitching and detailed placement
# ----------------------------------------------------------------------------

stitch: gpl
	@CHECK_DB=$(STITCH_DB) SDC_FILE=$(FLOW_SDC) REPORTS=$(REPORT_DIR) \
	$(STAGE) stitch \
	  --in "$(GPL_DB) flow/scan_stitch.py $(FLOW_SDC) flow/check_sdc.tcl" \
	  --vars "$(SCAN_VARS) LIBS_SLOW MACRO_LIB NUM_THREADS" \
	  --out "$(STITCH_DB) $(REPORT_DIR)/scan_stitch.rpt $(REPORT_DIR)/scan_chains.tsv" -- \
	  bash -c 'openroad -python -exit flow/scan_stitch.py $(GPL_DB) $(STITCH_DB) && $(OPENROAD) flow/check_sdc.tcl'

place: stitch
	@IN_DB=$(STITCH_DB) OUT_DB=$(PLACED_DB) \
	$(STAGE) place \
	  --in "$(STITCH_DB) flow/place_detail.tcl flow/scan_enable_tree.tcl $(LAYOUT_INPUTS)" \
	  --vars "$(PLATFORM_VARS) SIGNAL_LAYERS" \
	  --out "$(PLACED_DB)" -- \
	  $(OPENROAD) flow/place_detail.tcl

# ----------------------------------------------------------------------------
# Clock trees, routing and GDS
# ----------------------------------------------------------------------------

include flow/backend.mk

flow: final

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: place
	openroad -python -exit flow/check_floorplan.py $(PLACED_DB)

include signoff/checks.mk
include eco/eco1.mk

# Release 1.0 and then its ECO, release 1.1: for each, the sign-off command
# first, then the project's own checks, which read the parasitics it
# extracts, and the check of the hand-off views. All run even when one
# fails.
signoff: final views
	status=0; signoff run signoff/txlin.toml -j $(NUM_THREADS) || status=1; \
	$(MAKE) own-checks || status=1; $(MAKE) check-views || status=1; \
	$(MAKE) eco1-signoff || status=1; exit $$status

signoff-ci:
	signoff run signoff/txlin.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-ci

# The patched sources of release 1.1 and its bench
signoff-ci-eco1: eco1-src
	signoff run signoff/txlin_eco1.toml --only lock,design,bench -j 4 --out build/signoff-ci-eco1

signoff-early: place
	signoff run signoff/txlin.toml --early $(PLACED_DB) --out build/signoff-early

ci: signoff-ci signoff-ci-eco1 signoff-early check-floorplan

clean-flow:
	rm -rf $(BUILD_DIR)
