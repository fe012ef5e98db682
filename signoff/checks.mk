# ============================================================================
# checks.mk             Project checks beside the sign-off command
# ============================================================================

CHECKS_DIR      ?= build/checks
CHECKS_TABLE    ?= $(CHECKS_DIR)/figures.tsv
CHECK_SCRIPTS    = signoff/checks
CHECK_ODB_PY     = openroad -python -exit
CHECK_KIT_CELLS  = $(PLATFORM_DIR)/verilog/stdcell
CHECK_MAKE       = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

CHECK_PLACED_DB ?= build/txlin/5_placed.odb
CHECK_FINAL_DB  ?= build/txlin/final/txlin.odb
CHECK_CHAINS    ?= build/txlin/reports/scan_chains.tsv
CHECK_SPEF_DIR  ?= build/signoff/txlin/parasitics
CHECK_REPAIR_LOGS ?= build/txlin/logs/cts.log build/txlin/logs/grt.log build/txlin/logs/route.log

# The scan simulation runs on the placed database until a final one exists.
CHECK_SCAN_DB   ?= $(if $(wildcard $(CHECK_FINAL_DB)),$(CHECK_FINAL_DB),$(CHECK_PLACED_DB))

OWN_CHECKS = check-scan-shift check-four-state check-clock-trees check-branch-match \
             check-hold-cells check-idle-power check-slvt-share check-utilization

.PHONY: own-checks own-checks-selftest check-clock-arrivals $(OWN_CHECKS)

# $(call run_check,NAME,SECONDS,COMMAND): the recorder fails a check that
# prints no result line, crashes or runs out of time.
define run_check
@mkdir -p $(CHECKS_DIR)/logs
@status=0; timeout $(2) $(3) > $(CHECKS_DIR)/logs/$(1).log 2>&1 || status=$$?; \
  python3 $(CHECK_SCRIPTS)/record.py --name $(1) --status $$status \
    --log $(CHECKS_DIR)/logs/$(1).log --table $(CHECKS_TABLE)
endef

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(CHECK_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	echo "figures in $(CHECKS_TABLE)"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------

check-scan-shift:
	$(call run_check,scan_shift_mismatches,3600,python3 $(CHECK_SCRIPTS)/scan_shift.py \
	  --db $(CHECK_SCAN_DB) --chains $(CHECK_CHAINS) --kit $(CHECK_KIT_CELLS) --work $(CHECKS_DIR)/scan)

check-four-state:
	$(call run_check,four_state_unknowns,1200,python3 $(CHECK_SCRIPTS)/four_state.py \
	  --work $(CHECKS_DIR)/four_state $(CHECK_FOUR_STATE_ARGS))

# The netlist build takes most of an hour and is kept in CHECK_POWER_WORK,
# where Verilator skips it while the netlist is unchanged.
CHECK_POWER_WORK ?= $(CHECKS_DIR)/power

check-idle-power:
	$(call run_check,idle_power_ratio_pct,10800,python3 $(CHECK_SCRIPTS)/idle_power.py \
	  --db $(CHECK_FINAL_DB) --spef-dir=$(CHECK_SPEF_DIR) --kit $(CHECK_KIT_CELLS) \
	  --work $(CHECK_POWER_WORK) $(CHECK_POWER_ARGS))

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# One corner is loaded in each OpenROAD session, and the tables are kept
# per database. A session that fails leaves no table, and the checks that
# read the tables then fail.
check_corner_libs = $(if $(filter ss,$(1)),$(LIBS_SLOW),$(if $(filter tt,$(1)),$(LIBS_TYPICAL),$(LIBS_FAST)))
CHECK_CLOCK_DIR   = $(CHECKS_DIR)/clock/$(subst /,_,$(CHECK_FINAL_DB))
CHECK_ARRIVALS    = $(foreach corner,ss tt ff,$(CHECK_CLOCK_DIR)/$(corner).tsv)

$(CHECK_CLOCK_DIR)/%.tsv: $(wildcard $(CHECK_FINAL_DB)) $(CHECK_SCRIPTS)/clock_arrivals.tcl $(FUNC_SDC)
	@mkdir -p $(dir $@)
	@rm -f $@
	-@CHECK_CORNER=$* CHECK_DB=$(CHECK_FINAL_DB) CHECK_SDC=$(FUNC_SDC) \
	  CHECK_LIBS="$(call check_corner_libs,$*)" CHECK_SPEF_DIR=$(CHECK_SPEF_DIR) CHECK_OUT=$@ \
	  timeout 1800 openroad -no_init -exit $(CHECK_SCRIPTS)/clock_arrivals.tcl > $(basename $@).log 2>&1 \
	  || (echo "clock arrivals at $* failed, log in $(basename $@).log"; rm -f $@; exit 1)

check-clock-arrivals: $(CHECK_ARRIVALS)

check-clock-trees: check-clock-arrivals
	$(call run_check,clock_trees_ps,300,python3 $(CHECK_SCRIPTS)/clock_trees.py \
	  --arrivals $(CHECK_CLOCK_DIR) --db $(CHECK_FINAL_DB))

check-branch-match: check-clock-arrivals
	$(call run_check,branch_offset_ps,300,python3 $(CHECK_SCRIPTS)/branch_match.py \
	  --arrivals $(CHECK_CLOCK_DIR) --db $(CHECK_FINAL_DB))

# ----------------------------------------------------------------------------
# Database figures
# ----------------------------------------------------------------------------

check-hold-cells:
	$(call run_check,hold_cell_area_pct,600,$(CHECK_ODB_PY) $(CHECK_SCRIPTS)/hold_cells.py $(CHECK_FINAL_DB) \
	  $(foreach log,$(CHECK_REPAIR_LOGS),--repair-log $(log)))

check-slvt-share:
	$(call run_check,slvt_share_pct,600,$(CHECK_ODB_PY) $(CHECK_SCRIPTS)/slvt_share.py $(CHECK_FINAL_DB))

check-utilization:
	$(call run_check,utilization_pct,600,$(CHECK_ODB_PY) $(CHECK_SCRIPTS)/utilization.py \
	  placed=$(CHECK_PLACED_DB) final=$(CHECK_FINAL_DB))

# ----------------------------------------------------------------------------
# Self-test on bad inputs
# ----------------------------------------------------------------------------

# Every check runs on an input built with one fault and must fail on it with
# a measured figure. A failure without a figure means that the check could
# not run, which says nothing about the fault, so it fails the self-test.
# The idle power check gets the workload's activity as its idle activity,
# as if the root gate never closed, so that the netlist build is reused.
BAD_DIR          = $(CHECKS_DIR)/bad
BAD_TABLE        = $(BAD_DIR)/figures.tsv
CHECK_SELFTEST_DB ?= $(CHECK_FINAL_DB)
bad_db           = $(CHECK_ODB_PY) $(CHECK_SCRIPTS)/make_bad.py $(1) $(2) $(BAD_DIR)/$(1).odb $(3) \
                   > $(BAD_DIR)/$(1).log 2>&1 || { cat $(BAD_DIR)/$(1).log; exit 1; }
bad_run          = $(CHECK_MAKE) $(1) CHECKS_DIR=$(BAD_DIR)/work CHECKS_TABLE=$(BAD_TABLE) \
                   CHECK_SPEF_DIR= CHECK_REPAIR_LOGS= $(2) > /dev/null 2>&1 || true

own-checks-selftest:
	@rm -rf $(BAD_DIR)
	@mkdir -p $(BAD_DIR)
	@$(call bad_db,chain,$(CHECK_SCAN_DB),$(CHECK_CHAINS))
	@$(call bad_db,clock,$(CHECK_SELFTEST_DB))
	@$(call bad_db,hold,$(CHECK_SELFTEST_DB))
	@$(call bad_db,slvt,$(CHECK_SELFTEST_DB))
	@$(call bad_db,utilization,$(CHECK_SELFTEST_DB))
	@sed "s/valid_pipe <= '0;/valid_pipe <= valid_pipe;/" rtl/txlin_input.sv > $(BAD_DIR)/txlin_input.sv
	@cmp -s rtl/txlin_input.sv $(BAD_DIR)/txlin_input.sv && { echo "the valid pipeline reset was not found"; exit 1; } || true
	@cp $(CHECK_POWER_WORK)/workload.saif $(BAD_DIR)/idle_gate_open.saif \
	  || { echo "the idle power self-test needs a workload activity file from check-idle-power"; exit 1; }
	@$(call bad_run,check-scan-shift,CHECK_SCAN_DB=$(BAD_DIR)/chain.odb)
	@$(call bad_run,check-four-state,CHECK_FOUR_STATE_ARGS=--replace=rtl/txlin_input.sv=$(BAD_DIR)/txlin_input.sv)
	@$(call bad_run,check-clock-trees,CHECK_FINAL_DB=$(BAD_DIR)/clock.odb)
	@$(call bad_run,check-branch-match,CHECK_FINAL_DB=$(BAD_DIR)/clock.odb)
	@$(call bad_run,check-hold-cells,CHECK_FINAL_DB=$(BAD_DIR)/hold.odb)
	@$(call bad_run,check-idle-power,CHECK_FINAL_DB=$(CHECK_SELFTEST_DB) CHECK_POWER_WORK=$(CHECK_POWER_WORK) \
	  CHECK_POWER_ARGS=--idle-activity=$(BAD_DIR)/idle_gate_open.saif)
	@$(call bad_run,check-slvt-share,CHECK_FINAL_DB=$(BAD_DIR)/slvt.odb)
	@$(call bad_run,check-utilization,CHECK_PLACED_DB=$(BAD_DIR)/utilization.odb CHECK_FINAL_DB=$(BAD_DIR)/utilization.odb)
	@python3 $(CHECK_SCRIPTS)/selftest.py --table $(BAD_TABLE) \
	  scan_shift_mismatches four_state_unknowns clock_trees_ps branch_offset_ps \
	  hold_cell_area_pct idle_power_ratio_pct slvt_share_pct utilization_pct

# ----------------------------------------------------------------------------
# Hold of two copies timed flat at FF against the block alone (measurement)
# ----------------------------------------------------------------------------

FLAT_TOP_VIEWS ?= build/txlin/views

.PHONY: flat-top-hold
flat-top-hold:
	FLAT_TOP_WORK=$(CHECKS_DIR)/flat_top FLAT_TOP_NETLIST=$(FLAT_TOP_VIEWS)/txlin.v \
	  FLAT_TOP_SPEF=$(FLAT_TOP_VIEWS)/txlin_FAST.spef FLAT_TOP_THREADS=4 \
	  sta -no_init -no_splash -threads 4 -exit tests/cases/flat_top/flat_top.tcl
