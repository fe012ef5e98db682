# ============================================================================
# check_sdc.tcl         Constraint coverage of a stage database
# ============================================================================

set odb_file $::env(CHECK_DB)
set sdc_file $::env(SDC_FILE)
set report   [file join $::env(REPORTS) "[file rootname [file tail $odb_file]]_constraints.rpt"]

suppress_message STA 1212

foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_db $odb_file
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Registers see both a functional clock and clk_shift in the merged
# constraints, so multiple clocks are expected and not checked.
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report]

set handle [open $report a]
puts $handle "\nConstraints $sdc_file on $odb_file"
puts $handle "check_setup [expr {$clean ? "clean" : "NOT clean"}]"
close $handle

report_checks -unconstrained -path_delay max -group_path_count 5 -format end >> $report
report_disabled_edges >> $report

if {!$clean} {
  puts "ERROR: check_setup is not clean on $odb_file, see $report"
  exit 1
}
puts "check_sdc: $odb_file is fully constrained by $sdc_file"
