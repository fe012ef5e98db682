# ============================================================================
# hold_modes.tcl        Hold repair in one sign-off mode
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/layout_settings.tcl
source $flow_dir/clock_tools.tcl

set odb_in   [require_env IN_DB]
set odb_out  [require_env OUT_DB]
set mode     [require_env HOLD_MODE]
set sdc_file [require_env HOLD_SDC]
set reports  [require_env REPORT_DIR]
set_thread_count [require_env NUM_THREADS]

read_corner_liberty $reports/liberty
read_db $odb_in
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $::env(RC_SETUP)
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The merged flow constraints time both modes at once and see hold paths
# that neither mode has. Each mode is repaired here with its own constraints.
set start [clock seconds]
set before [worst_slack -min]
set_dont_use $DONT_USE_CELLS
repair_timing -hold -hold_margin $HOLD_MARGIN_PS -max_buffer_percent $HOLD_BUFFER_PERCENT \
  -max_iterations $HOLD_ITERATIONS
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $reports/6_hold_$mode.rpt w]
puts $report "Hold repair of txlin in mode $mode"
puts $report [format "  %-24s %s" "constraints" [file tail $sdc_file]]
puts $report [format "  %-24s %s ps" "margin" $HOLD_MARGIN_PS]
puts $report [format "  %-24s %s s" "run time" [expr {[clock seconds] - $start}]]
puts $report [format "  %-24s %.1f ps" "worst hold before" $before]
foreach corner {slow fast} {
  puts $report [format "  %-24s %.1f ps" "worst hold $corner" [worst_slack -min -corner $corner]]
  puts $report [format "  %-24s %.1f ps" "worst setup $corner" [worst_slack -max -corner $corner]]
}
close $report
report_design_area >> $reports/6_hold_$mode.rpt

write_db $odb_out
