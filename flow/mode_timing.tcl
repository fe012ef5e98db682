# ============================================================================
# mode_timing.tcl       Timing of one mode at one corner
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/layout_settings.tcl
source $flow_dir/clock_tools.tcl

proc require_file {name} {
  set path [require_env $name]
  if {![file readable $path]} {
    puts "ERROR: $name names $path, which cannot be read"
    exit 1
  }
  return $path
}

proc optional_env {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

set odb_in   [require_file IN_DB]
set sdc_file [require_file MODE_SDC]
set report   [require_env REPORT]
set spef     [optional_env SPEF]
set estimate [optional_env ESTIMATE]
if {$spef ne "" && ![file readable $spef]} {
  puts "ERROR: SPEF $spef cannot be read"
  exit 1
}
set_thread_count [expr {[optional_env NUM_THREADS] eq "" ? 4 : $::env(NUM_THREADS)}]

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

# TIMING_LIBS names the Liberty list (LIBS_FAST), or CORNER names the corner.
set libs_variable [optional_env TIMING_LIBS]
if {$libs_variable eq ""} {
  set corners {SS SLOW TT TYPICAL FF FAST SLOW SLOW TYPICAL TYPICAL FAST FAST}
  set corner [string toupper [require_env CORNER]]
  if {![dict exists $corners $corner]} {
    puts "ERROR: CORNER must be SS, TT or FF (or SLOW, TYPICAL, FAST), not $corner"
    exit 1
  }
  set libs_variable LIBS_[dict get $corners $corner]
}

foreach lib [concat [require_env $libs_variable] [require_env MACRO_LIB]] {
  if {![file readable $lib]} {
    puts "ERROR: Liberty file $lib cannot be read"
    exit 1
  }
}

suppress_message STA 1212
set liberty_copies [file dirname [file normalize $report]]/liberty
foreach lib [require_env $libs_variable] {
  if {[file extension $lib] eq ".gz"} {
    read_liberty $lib
  } else {
    read_liberty [ungated_copy $lib $liberty_copies]
  }
}
read_liberty [require_env MACRO_LIB]
set_cmd_units -time ps -capacitance fF
read_db $odb_in

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The SPEF names its own hierarchy divider, and the instance names hold
# escaped dots, so the divider is set from the file for the read alone.
proc read_extracted {spef} {
  set stream [open $spef r]
  set divider ""
  while {[gets $stream line] >= 0 && $divider eq ""} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $stream
  if {$divider eq ""} {
    puts "ERROR: no *DIVIDER line in $spef"
    exit 1
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

proc estimate {kind} {
  if {$kind eq "global_routing"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

if {$spef ne ""} {
  read_extracted $spef
  set parasitics "extracted, $spef"
} else {
  source [require_file RC_SETUP]
  set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
  if {$estimate eq ""} {
    set estimate [expr {[grt::have_routes] ? "global_routing" : "placement"}]
  }
  if {$estimate ni {placement global_routing}} {
    puts "ERROR: ESTIMATE must be placement or global_routing, not $estimate"
    exit 1
  }
  estimate $estimate
  set parasitics "estimated, $estimate"
}

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Port loads set by the SDC after the parasitics were read are timed
# wrongly until the parasitics are loaded again.
if {$spef ne ""} {
  read_extracted $spef
} else {
  estimate $estimate
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc captured {script} {
  sta::redirect_string_begin
  uplevel 1 $script
  return [sta::redirect_string_end]
}

proc number {text pattern what} {
  if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
    puts "ERROR: cannot read $what from: [string trim $text]"
    exit 1
  }
  return $value
}

proc worst_end {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "ERROR: no $side path"
    exit 1
  }
  set end [lindex $ends 0]
  return "[get_full_name [get_property $end endpoint]] from [get_full_name [get_property $end startpoint]]"
}

proc check_slack {kind} {
  set text [captured { report_check_types -$kind -digits 3 -no_line_splits }]
  if {[string trim $text] eq ""} {
    return "no limit"
  }
  return [number $text {\n\S+\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)} "$kind slack"]
}

set figures {}
foreach {side label} {max setup min hold} {
  set text [captured { report_worst_slack -$side -digits 3 }]
  dict set figures ${label}_worst_ps [number $text {worst slack (?:max |min )?(-?[0-9.]+)} "$label worst slack"]
  set text [captured { report_tns -$side -digits 3 }]
  dict set figures ${label}_tns_ps [number $text {tns (?:max |min )?(-?[0-9.]+)} "$label TNS"]
  set count [sta::endpoint_violation_count $side]
  if {![string is integer -strict $count]} {
    puts "ERROR: cannot read the $label violator count"
    exit 1
  }
  dict set figures ${label}_violators $count
  dict set figures ${label}_worst_endpoint [worst_end $side]
}
dict set figures max_slew_slack_ps [check_slack max_slew]
dict set figures max_cap_slack_ff [check_slack max_capacitance]
dict set figures max_fanout_slack [check_slack max_fanout]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir [file dirname $report]
set stream [open $report w]
puts $stream "# Generated by flow/mode_timing.tcl"
puts $stream [format "%-24s %s" database $odb_in]
puts $stream [format "%-24s %s" constraints $sdc_file]
puts $stream [format "%-24s %s" liberty $libs_variable]
puts $stream [format "%-24s %s" parasitics $parasitics]
dict for {name value} $figures {
  puts $stream [format "%-24s %s" $name $value]
}
close $stream

# Hold and setup slack of every endpoint within ENDPOINT_WINDOW_PS
set endpoints [optional_env ENDPOINTS]
if {$endpoints ne ""} {
  set window [expr {[optional_env ENDPOINT_WINDOW_PS] eq "" ? 100 : $::env(ENDPOINT_WINDOW_PS)}]
  set stream [open $endpoints w]
  puts $stream "# Generated by flow/mode_timing.tcl"
  foreach {side label} {min hold max setup} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                   -slack_max $window] {
      set name [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
    dict for {name slack} $worst {
      puts $stream "$label $name $slack"
    }
  }
  close $stream
}

set stream [open $report r]
puts [read $stream]
close $stream
