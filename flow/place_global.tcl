# ============================================================================
# place_global.tcl      Timing-driven global placement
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
# Global placement
# ----------------------------------------------------------------------------

# The routability loop is left off: the global route estimate after
# legalization shows no overflow and at most 37% use of any layer with or
# without it, and it adds two minutes.
set start [clock seconds]
global_placement -density $PLACE_DENSITY -timing_driven \
  -pad_left $PLACE_PAD_SITES -pad_right $PLACE_PAD_SITES
set seconds [expr {[clock seconds] - $start}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set report [open $reports/3_gpl.rpt w]
puts $report "Global placement of txlin"
puts $report [format "  %-24s %s" "target density" $PLACE_DENSITY]
puts $report [format "  %-24s %s" "run time" "$seconds s"]
close $report
report_design_area >> $reports/3_gpl.rpt
report_wns >> $reports/3_gpl.rpt
report_tns >> $reports/3_gpl.rpt
report_worst_slack -max >> $reports/3_gpl.rpt

write_db $odb_out
check_constraints $odb_out
