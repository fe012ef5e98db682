# ============================================================================
# place_detail.tcl      Legalization, congestion estimate and layout picture
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/layout_settings.tcl

set odb_in   [require_env IN_DB]
set odb_out  [require_env OUT_DB]
set sdc_file [require_env FLOW_SDC]
set reports  [require_env REPORT_DIR]
set_thread_count [require_env NUM_THREADS]
file mkdir $reports

read_platform_liberty LIBS_SLOW
read_db $odb_in
read_sdc $sdc_file
source [require_env RC_SETUP]

# ----------------------------------------------------------------------------
# Repair after stitching
# ----------------------------------------------------------------------------

# Stitching adds long scan wires and lockup latches that global placement
# never saw, and the merged constraints time them at the functional clock.
set start [clock seconds]
set block [ord::get_db_block]

# Scan enable tree
# The enable is held during repair, which otherwise splits it into chains of
# wire buffers whose extracted slew is twice the estimate (run record R13).
source $flow_dir/scan_enable_tree.tcl
build_scan_enable_tree $block
estimate_parasitics -placement
set_dont_use $PLACE_DONT_USE
hold_scan_enable_tree $block
buffer_ports -inputs -outputs
repair_design
release_scan_enable_tree $block
repair_timing -setup -setup_margin 0 -repair_tns 100

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement -report_file_name $reports/5_dpl.json
optimize_mirroring
check_placement -verbose
global_connect
set seconds [expr {[clock seconds] - $start}]

write_db $odb_out
check_constraints $odb_out

estimate_parasitics -placement
set report [open $reports/5_placed.rpt w]
puts $report "Detailed placement of txlin"
puts $report [format "  %-24s %s" "run time" "$seconds s"]
close $report
report_design_area >> $reports/5_placed.rpt
report_wns >> $reports/5_placed.rpt
report_tns >> $reports/5_placed.rpt

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------

# The routes are not saved: this estimate only reads the placed database.
set signal_layers [require_env SIGNAL_LAYERS]
set_routing_layers -signal [join $signal_layers -] -clock $CLOCK_LAYER_MIN-[lindex $signal_layers end]
set_layer_adjustments
tee -file $reports/5_global_route.log {
  global_route -allow_congestion -verbose -congestion_report_file $reports/5_congestion.rpt
}

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# Nets are hidden, so that the picture shows cells, macros and halos.
if {![info exists ::env(QT_QPA_PLATFORM)]} {
  set ::env(QT_QPA_PLATFORM) offscreen
}
save_image -width 2400 -display_option {Nets/* false} $reports/5_placed.png
