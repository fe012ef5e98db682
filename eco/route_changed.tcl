# ============================================================================
# route_changed.tcl     Route settings of the scratch session
# ============================================================================

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/layout_settings.tcl
set_thread_count [require_env ROUTE_THREADS]

# The release's layers and adjustments, with clocks on M4 and above
set signal_layers [require_env SIGNAL_LAYERS]
set_routing_layers -signal [join $signal_layers -] -clock $CLOCK_LAYER_MIN-[lindex $signal_layers end]
set_layer_adjustments
global_route -congestion_report_file [require_env ECO_WORK]/route_congestion.rpt

detailed_route \
  -output_drc [require_env ECO_WORK]/route_drc.rpt \
  -droute_end_iter [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 64}] \
  -verbose 1
