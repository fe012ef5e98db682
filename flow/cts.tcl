# ============================================================================
# cts.tcl               Clock trees, branch matching and timing repair
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/layout_settings.tcl
source $flow_dir/clock_tools.tcl

set odb_in   [require_env IN_DB]
set odb_out  [require_env OUT_DB]
set sdc_file [require_env FLOW_SDC]
set reports  [require_env REPORT_DIR]
set_thread_count [require_env NUM_THREADS]

read_corner_liberty
read_db $odb_in
read_sdc $sdc_file
source $::env(RC_SETUP)
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins off the trees
# ----------------------------------------------------------------------------

# The RAM clock pins are taken off before the trees are built and hung on
# the register trees after (see detach_macro_clock_pins).
set macro_pins [detach_macro_clock_pins $block]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set start [clock seconds]
clock_tree_synthesis \
  -root_buf $CTS_ROOT_BUFFER \
  -buf_list $CTS_BUFFERS \
  -sink_clustering_enable \
  -sink_clustering_size $CTS_CLUSTER_SIZE \
  -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
  -repair_clock_nets
set cts_seconds [expr {[clock seconds] - $start}]

set ::MACRO_CLOCK_REPORT $reports/6_macro_clocks.rpt
attach_macro_clock_pins $block $macro_pins $MACRO_CLOCK_BUFFER
set removed [remove_root_delay_buffers $block delaybuf_*_clk_core]
puts "cts: removed $removed root delay buffers of clk_core"

# ----------------------------------------------------------------------------
# Root gate at the root, branches matched
# ----------------------------------------------------------------------------

# The builder hangs the root gate on a leaf of the free tree. Moved to the
# mux output, the gated branch loses one tree depth, and the earlier branch
# is then delayed at its root by buffers until both arrive together.
set_propagated_clock [all_clocks]
move_gate_to_root $block u_clock_ctrl.u_root_gate.u_icg
estimate_parasitics -placement
set branch_report [match_free_branch $block u_clock_ctrl.u_root_gate.u_icg \
                     $CTS_DELAY_BUFFER $BRANCH_MATCH_PS $reports/6_branches.rpt]

# ----------------------------------------------------------------------------
# RAM write clocks
# ----------------------------------------------------------------------------

build_write_clock_trunks $block $WRITE_CLOCK_BUFFER $WRITE_CLOCK_TAP_UM $reports/6_write_clocks.rpt

# ----------------------------------------------------------------------------
# Shift clock trunks
# ----------------------------------------------------------------------------

# In shift mode clk_shift enters all three trees, so the trunks to the
# faster trees are delayed until the three line up.
match_shift_trunks $block $CTS_DELAY_BUFFER $reports/6_shift_trunks.rpt

detailed_placement

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets follow the built tree, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_summary $reports/6_cts_clocks.rpt
write_db [file rootname $odb_out]_tree.odb

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set_dont_use $DONT_USE_CELLS
set start [clock seconds]
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN_PS -repair_tns 100 -verbose
pad_scan_inputs $block $HOLD_PAD_BUFFER $HOLD_MARGIN_PS $reports/6_scan_pads.rpt
estimate_parasitics -placement
repair_timing -hold -hold_margin $HOLD_MARGIN_PS -max_buffer_percent $HOLD_BUFFER_PERCENT -max_iterations $HOLD_ITERATIONS
detailed_placement
check_placement -verbose
set repair_seconds [expr {[clock seconds] - $start}]

estimate_parasitics -placement
set report [open $reports/6_cts.rpt w]
puts $report "Clock tree and repair of txlin"
puts $report [format "  %-24s %s" "tree run time"   "$cts_seconds s"]
puts $report [format "  %-24s %s" "repair run time" "$repair_seconds s"]
close $report
report_worst_slack -max >> $reports/6_cts.rpt
report_worst_slack -min >> $reports/6_cts.rpt
report_tns -max >> $reports/6_cts.rpt
report_tns -min >> $reports/6_cts.rpt
report_design_area >> $reports/6_cts.rpt

write_db $odb_out
