# ============================================================================
# route_global.tcl      Global route, repair on routed parasitics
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
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $::env(RC_SETUP)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set signal_layers [require_env SIGNAL_LAYERS]
set_routing_layers -signal [join $signal_layers -] -clock $CLOCK_LAYER_MIN-[lindex $signal_layers end]
set_layer_adjustments

set start [clock seconds]
pin_access
global_route -congestion_report_file $reports/7_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

set_dont_use $DONT_USE_CELLS
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN_PS -repair_tns 100
repair_timing -hold -hold_margin $HOLD_MARGIN_PS -max_buffer_percent $HOLD_BUFFER_PERCENT -max_iterations $HOLD_ITERATIONS

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_congestion_repair.rpt
set seconds [expr {[clock seconds] - $start}]

check_placement -verbose
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $reports/7_grt.rpt w]
puts $report "Global route and repair of txlin"
puts $report [format "  %-24s %s" "run time" "$seconds s"]
close $report
report_worst_slack -max >> $reports/7_grt.rpt
report_worst_slack -min >> $reports/7_grt.rpt
report_tns -max >> $reports/7_grt.rpt
report_tns -min >> $reports/7_grt.rpt
report_design_area >> $reports/7_grt.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $reports/7_grt.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $reports/7_grt.rpt
report_clock_summary $reports/7_grt_clocks.rpt

write_db $odb_out
write_guides $reports/../7_grt.guide
