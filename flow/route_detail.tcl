# ============================================================================
# route_detail.tcl      Detailed route, fill and the final database
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/layout_settings.tcl
source $flow_dir/clock_tools.tcl

set odb_in   [require_env IN_DB]
set odb_out  [require_env OUT_DB]
set sdc_file [require_env FLOW_SDC]
set reports  [require_env REPORT_DIR]
set threads  [require_env ROUTE_THREADS]
set_thread_count $threads

read_corner_liberty
read_db $odb_in
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $::env(RC_SETUP)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set signal_layers [require_env SIGNAL_LAYERS]
set_routing_layers -signal [join $signal_layers -] -clock $CLOCK_LAYER_MIN-[lindex $signal_layers end]
set_layer_adjustments
global_route -congestion_report_file $reports/8_congestion.rpt

set start [clock seconds]
detailed_route \
  -output_drc $reports/8_route_drc.rpt \
  -droute_end_iter 64 \
  -save_guide_updates \
  -verbose 1
set seconds [expr {[clock seconds] - $start}]

# The routed database is kept before fill, so that a failure in fill does
# not cost the route.
write_db [file rootname $odb_out]_unfilled.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Repair and the port buffers use RVT cells too, and the filler placer
# fills each implant group only with its own flavour.
set fill_cells {}
foreach flavour {L SL R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $reports/8_route.rpt w]
puts $report "Detailed route of txlin"
puts $report [format "  %-24s %s" "run time" "$seconds s"]
close $report
report_design_area >> $reports/8_route.rpt

write_db $odb_out
write_def [file rootname $odb_out].def
