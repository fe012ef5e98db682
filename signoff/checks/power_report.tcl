# ============================================================================
# power_report.tcl      Power of a database from one activity file
# ============================================================================

proc require_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "power_report: $name is not set"
  }
  return $::env($name)
}

set odb_file [require_env CHECK_DB]
set sdc_file [require_env CHECK_SDC]
set activity [require_env CHECK_ACTIVITY]
set scope    [require_env CHECK_SCOPE]
set spef_dir [expr {[info exists ::env(CHECK_SPEF_DIR)] ? $::env(CHECK_SPEF_DIR) : ""}]
set_thread_count 4

foreach file [list $odb_file $sdc_file $activity] {
  if {![file isfile $file]} {
    error "power_report: $file does not exist"
  }
}

# ----------------------------------------------------------------------------
# Typical corner
# ----------------------------------------------------------------------------

foreach lib [require_env CHECK_LIBS] {
  read_liberty $lib
}
read_liberty [require_env MACRO_LIB]
read_db $odb_file

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set spef_files {}
if {$spef_dir ne "" && [file isdirectory $spef_dir]} {
  set spef_files [glob -nocomplain -directory $spef_dir *.spef]
}
set chosen [lsearch -all -inline -nocase $spef_files "*tt*"]
if {[llength $chosen] == 0 && [llength $spef_files] == 1} {
  set chosen $spef_files
}
if {[llength $chosen] == 1} {
  read_spef [lindex $chosen 0]
  puts "power_report: parasitics extracted, [lindex $chosen 0]"
} elseif {[llength $spef_files] > 1} {
  error "power_report: no single typical SPEF among $spef_files"
} else {
  source [require_env RC_SETUP]
  estimate_parasitics -placement
  puts "power_report: parasitics estimated from placement"
}

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------

if {[string match *.saif $activity]} {
  read_saif -scope $scope $activity
} else {
  read_vcd -scope $scope $activity
}
report_activity_annotation
report_power -digits 5
