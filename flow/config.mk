# ============================================================================
# config.mk             Flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and build
# ----------------------------------------------------------------------------

DESIGN_TOP       = txlin
POST_TAPS       ?= 1
NUM_THREADS     ?= 8
ROUTE_THREADS   ?= 12

BUILD_DIR        = build/txlin
REPORT_DIR       = $(BUILD_DIR)/reports
LOG_DIR          = $(BUILD_DIR)/logs
STAMP_DIR        = $(BUILD_DIR)/stamps

RTL_FILES       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

PLATFORM_DIR     = $(FLOW_HOME)/platforms/asap7
LIB_DIR          = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF         = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS        = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
MACRO_NAME       = fakeregfile_32x46
MACRO_LEF        = $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
MACRO_LIB        = $(LIB_DIR)/$(MACRO_NAME).lib
RC_SETUP         = $(PLATFORM_DIR)/setRC.tcl

# Liberty by corner. LVT is the working flavour, SLVT serves the clock
# wrappers and critical paths, and RVT holds the limits' port driver.
corner_libs      = $(foreach vt,$(2), \
                     $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                     $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                     $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                     $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                     $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SLOW        = $(call corner_libs,SS,LVT SLVT) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
LIBS_TYPICAL     = $(call corner_libs,TT,LVT SLVT) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
LIBS_FAST        = $(call corner_libs,FF,LVT SLVT) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_NETLIST    = $(BUILD_DIR)/synth/txlin.v
SYNTH_PERIOD_PS  = 903.5
SYNTH_LIBS       = $(call corner_libs,SS,LVT)
SYNTH_KEEP_LIBS  = $(call corner_libs,SS,SLVT)
SYNTH_MACRO_LIBS = $(MACRO_LIB)
SYNTH_DRIVER     = BUFx2_ASAP7_75t_L
SYNTH_LOAD_FF    = 3.898
SYNTH_TIEHI      = TIEHIx1_ASAP7_75t_L H
SYNTH_TIELO      = TIELOx1_ASAP7_75t_L L
SYNTH_BUFFER     = BUFx2_ASAP7_75t_L A Y

# DFFHQx4 and DFFLQx4 have no scan twin and DFFASRHQN no scan form at all.
# Latches and clock gates come only from the wrappers and the scan stitch.
SYNTH_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* \
                   SDF* ICG* DHL* DLL*

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

FLOW_SDC         = constraints/txlin_flow.sdc
FUNC_SDC         = constraints/txlin_func.sdc
SHIFT_SDC        = constraints/txlin_shift.sdc

# ----------------------------------------------------------------------------
# Floorplan and routing layers
# ----------------------------------------------------------------------------

CORE_UTILIZATION = 52
CORE_ASPECT      = 0.5
SIGNAL_LAYERS    = M2 M7
SUPPLY_LAYERS    = M8 M9

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

SCAN_ENABLE      = scan_en
SCAN_IN          = scan_in
SCAN_OUT         = scan_out
SCAN_CHAINS      = 16
SCAN_BALANCE_PCT = 5
SCAN_LOCKUP      = DLLx1_ASAP7_75t_L
SCAN_CLOCKS      = clk_core clk_mon clk_ring
SCAN_SPLIT_GATED = clk_core
SCAN_SYNC_FIRST  = *.sync_meta*_reg *.rst_meta_n_reg
