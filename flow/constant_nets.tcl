# ============================================================================
# constant_nets.tcl     Slew and load of nets held constant by mode
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/layout_settings.tcl

set odb_in     [require_env IN_DB]
set reports    [require_env REPORT_DIR]
set parasitics [require_env PARASITICS]
file mkdir $reports

if {$parasitics ni {placement global_routing} && ![file exists $parasitics]} {
  puts "ERROR: no parasitics file $parasitics"
  exit 1
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set SLEW_LIMIT_PS      320.0
set STATIC_PORTS       {scan_en scan_mode}
set RESET_SYNC_OUTPUTS {u_clock_ctrl.u_*_reset.rst_out_n_reg}
set TIE_MASTERS        {TIEHI* TIELO*}
set MODE_SDCS          [list func [require_env FUNC_SDC] shift [require_env SHIFT_SDC]]

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return "NULL"
}

proc term_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Found by exact name, since bus and array names hold brackets
proc sta_pin {term} {
  set pin [sta::find_pin [term_name $term]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin [term_name $term]"
  }
  return $pin
}

# Nets from a net down through buffers alone
proc buffer_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend nets {*}[buffer_tree_nets [$out getNet]]
      }
    }
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Constant nets of one mode (run in a session of its own)
# ----------------------------------------------------------------------------

# Each mode is read in a fresh session, so that no case analysis of one
# mode is left over in the other or in the timing under the flow SDC.
if {[info exists ::env(CONSTANT_NETS_MODE_SDC)]} {
  read_platform_liberty LIBS_SLOW
  read_db $odb_in
  read_sdc $::env(CONSTANT_NETS_MODE_SDC)
  set out [open [require_env CONSTANT_NETS_MODE_OUT] w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set value [sta::pin_sim_logic_value [sta_pin $driver]]
    if {$value eq "0" || $value eq "1"} {
      puts $out "[$net getName] $value"
    }
  }
  close $out
  exit 0
}

# ----------------------------------------------------------------------------
# Constant nets of every mode
# ----------------------------------------------------------------------------

set failures {}
set constant [dict create]
foreach {mode sdc} $MODE_SDCS {
  set ::env(CONSTANT_NETS_MODE_SDC) $sdc
  set ::env(CONSTANT_NETS_MODE_OUT) $reports/constant_nets_$mode.txt
  file delete $::env(CONSTANT_NETS_MODE_OUT)
  if {[catch {exec openroad -no_init -exit [info script] > $reports/constant_nets_$mode.log 2>@1} message]} {
    puts "ERROR: the $mode session failed (see $reports/constant_nets_$mode.log)"
    exit 1
  }
  set in [open $::env(CONSTANT_NETS_MODE_OUT)]
  set count 0
  while {[gets $in line] >= 0} {
    dict lappend constant [lindex $line 0] "$mode=[lindex $line 1]"
    incr count
  }
  close $in
  puts [format "%-6s %6d constant nets (%s)" $mode $count [file tail $sdc]]
  if {$count == 0} {
    lappend failures "$mode: no constant net, so the case analysis was not read"
  }
}
unset ::env(CONSTANT_NETS_MODE_SDC) ::env(CONSTANT_NETS_MODE_OUT)

# ----------------------------------------------------------------------------
# Design under the flow constraints at SS
# ----------------------------------------------------------------------------

read_platform_liberty LIBS_SLOW
read_db $odb_in
set block [ord::get_db_block]
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc [require_env FLOW_SDC]
source [require_env RC_SETUP]

# Parasitics: an extracted SPEF, or the placement or global route estimate
switch -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    set signal_layers [require_env SIGNAL_LAYERS]
    set_routing_layers -signal [join $signal_layers -] -clock $CLOCK_LAYER_MIN-[lindex $signal_layers end]
    set_layer_adjustments
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  default {
    read_spef $parasitics
  }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set group_of [dict create]
set group_names {}

proc add_group {name nets} {
  global group_of group_names
  lappend group_names $name
  foreach net $nets {
    if {![dict exists $group_of [$net getName]]} {
      dict set group_of [$net getName] $name
    }
  }
}

foreach port $STATIC_PORTS {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend failures "port $port not found"
    continue
  }
  add_group $port [buffer_tree_nets [$bterm getNet]]
}

set reset_nets {}
foreach pattern $RESET_SYNC_OUTPUTS {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    incr found
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend reset_nets {*}[buffer_tree_nets [$iterm getNet]]
      }
    }
  }
  if {$found == 0} {
    lappend failures "no reset synchronizer output matches $pattern"
  }
}
add_group reset $reset_nets

set tie_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $TIE_MASTERS {
    if {[string match $pattern $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend tie_nets [$iterm getNet]
        }
      }
    }
  }
}
add_group tie $tie_nets

set case_nets {}
foreach name [dict keys $constant] {
  lappend case_nets [$block findNet $name]
}
add_group case $case_nets

# ----------------------------------------------------------------------------
# Liberty limits
# ----------------------------------------------------------------------------

# Pin limits by cell/pin, in ps and fF, with each library's defaults for
# pins that have none. Bus members take their bus's limits.
set masters [dict create]
dict for {name group} $group_of {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set masters [[[$iterm getInst] getMaster] getName] 1
  }
}

proc read_limits {file masters_name limits_name} {
  upvar $masters_name masters
  upvar $limits_name limits
  if {[string match *.gz $file]} {
    set in [open "|zcat $file"]
  } else {
    set in [open $file]
  }
  set time_scale 1.0
  set cap_scale 1.0
  set defaults [dict create]
  set cell ""
  set pin ""
  while {[gets $in line] >= 0} {
    if {[string first "max_" $line] < 0 && [string first "(" $line] < 0 && [string first "unit" $line] < 0} {
      continue
    }
    if {[regexp {^\s*time_unit\s*:\s*"1(ps|ns)"} $line -> unit]} {
      set time_scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    } elseif {[regexp {^\s*capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)} $line -> unit]} {
      set cap_scale [expr {$unit eq "pf" ? 1000.0 : 1.0}]
    } elseif {[regexp {^\s*default_max_(transition|capacitance|fanout)\s*:\s*([0-9.eE+-]+)} $line -> kind value]} {
      dict set defaults $kind $value
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell [expr {[dict exists $masters $name] ? $name : ""}]
      set pin ""
      if {$cell ne ""} {
        foreach {kind value} $defaults {
          dict set limits $cell * $kind [scale_limit $kind $value $time_scale $cap_scale]
        }
      }
    } elseif {$cell ne "" && [regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> type name]} {
      set pin $name
    } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*max_(transition|capacitance|fanout)\s*:\s*([0-9.eE+-]+)} $line -> kind value]} {
      dict set limits $cell $pin $kind [scale_limit $kind $value $time_scale $cap_scale]
    }
  }
  close $in
}

proc scale_limit {kind value time_scale cap_scale} {
  switch -- $kind {
    transition  { return [expr {$value * $time_scale}] }
    capacitance { return [expr {$value * $cap_scale}] }
    default     { return $value }
  }
}

set limits [dict create]
foreach file [concat [require_env LIBS_SLOW] [list [require_env MACRO_LIB]]] {
  read_limits $file masters limits
}

proc pin_limit {master pin kind} {
  global limits
  regsub {\[[0-9]+\]$} $pin {} bus
  foreach key [list $pin $bus *] {
    if {[dict exists $limits $master $key $kind]} {
      return [dict get $limits $master $key $kind]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc worst_slew {pin} {
  set worst ""
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && ($worst eq "" || $value > $worst)} {
      set worst $value
    }
  }
  return $worst
}

proc min_limit {current value} {
  if {$value eq ""} {
    return $current
  }
  if {$current eq "" || $value < $current} {
    return $value
  }
  return $current
}

proc format_limit {value format} {
  if {$value eq ""} {
    return "none"
  }
  return [format $format $value]
}

set scene [sta::cmd_scene]
set rows [dict create]
set group_fails [dict create]
dict for {name group} $group_of {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    lappend failures "$name has no driver"
    continue
  }
  set fanout 0
  set slew ""
  set slew_limit $SLEW_LIMIT_PS
  set cap_limit ""
  set fanout_limit ""
  set driver_master port
  if {![string match *dbBTerm* $driver]} {
    set driver_master [[[$driver getInst] getMaster] getName]
    set pin [[$driver getMTerm] getName]
    set cap_limit [pin_limit $driver_master $pin capacitance]
    set fanout_limit [pin_limit $driver_master $pin fanout]
  }
  set timed [expr {$group ne "tie"}]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      incr fanout
    }
    set slew_limit [min_limit $slew_limit [pin_limit $master $pin transition]]
    if {$timed} {
      set value [worst_slew [sta_pin $iterm]]
      if {$value eq ""} {
        set timed 0
        lappend failures "$name: no slew at [term_name $iterm]"
      } elseif {$slew eq "" || $value > $slew} {
        set slew $value
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr fanout
    }
  }
  set cap [expr {[sta::Net_capacitance [sta::find_net $name] $scene max] * 1e15}]

  set verdict PASS
  if {$group ne "tie" && ($slew eq "" || $slew > $slew_limit)} {
    set verdict FAIL
  }
  if {$cap_limit ne "" && $cap > $cap_limit} {
    set verdict FAIL
  }
  if {$fanout_limit ne "" && $fanout > $fanout_limit} {
    set verdict FAIL
  }
  set modes [expr {[dict exists $constant $name] ? [join [dict get $constant $name] ,] : "static"}]
  set slew_text [expr {$group eq "tie" ? "-" : [format_limit $slew %.1f]}]
  dict lappend rows $group [list $name [term_name $driver] $driver_master $fanout $slew_text \
    [format %.0f $slew_limit] [format %.2f $cap] [format_limit $cap_limit %.1f] \
    [format_limit $fanout_limit %d] $modes $verdict]
  if {$verdict eq "FAIL"} {
    dict incr group_fails $group
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report_file $reports/constant_nets.rpt
set report [open $report_file w]
puts $report "Constant nets of txlin, generated by flow/constant_nets.tcl"
puts $report "  database    $odb_in"
puts $report "  parasitics  $parasitics"
puts $report "  timing      [file tail [require_env FLOW_SDC]] at SS, slew limit $SLEW_LIMIT_PS ps or Liberty's if tighter"
puts ""
puts [format "%-10s %6s %10s %-40s %10s %-40s %5s" group nets "slew ps" "worst slew at" "cap fF" "most loaded" fails]
foreach group $group_names {
  set group_rows [expr {[dict exists $rows $group] ? [dict get $rows $group] : {}}]
  if {[llength $group_rows] == 0} {
    if {$group ne "case"} {
      lappend failures "group $group has no net"
    }
    continue
  }
  puts $report ""
  puts $report "Group $group"
  puts $report [format "  %-50s %-44s %-22s %6s %8s %6s %8s %7s %6s %-16s %s" \
    net driver master fanout slew limit "cap fF" limit fanout modes verdict]
  set worst_slew -1
  set worst_slew_net -
  set worst_cap -1
  set worst_cap_net -
  foreach row [lsort -index 0 $group_rows] {
    puts $report [format "  %-50s %-44s %-22s %6d %8s %6s %8s %7s %6s %-16s %s" {*}$row]
    lassign $row name driver master fanout slew slew_limit cap
    if {[string is double -strict $slew] && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_net $name
    }
    if {$cap > $worst_cap} {
      set worst_cap $cap
      set worst_cap_net $name
    }
  }
  set fails [expr {[dict exists $group_fails $group] ? [dict get $group_fails $group] : 0}]
  set slew_text [expr {$worst_slew < 0 ? "-" : [format %.1f $worst_slew]}]
  puts [format "%-10s %6d %10s %-40s %10.2f %-40s %5d" $group [llength $group_rows] \
    $slew_text $worst_slew_net $worst_cap $worst_cap_net $fails]
}

set failing 0
dict for {group count} $group_fails {
  incr failing $count
}
puts $report ""
foreach failure $failures {
  puts "ERROR: $failure"
  puts $report "ERROR: $failure"
}
if {$failing > 0 || [llength $failures] > 0} {
  set verdict "constant nets: FAIL ($failing nets over a limit, [llength $failures] errors)"
} else {
  set verdict "constant nets: PASS"
}
puts $report $verdict
close $report
puts ""
puts "$verdict (see $report_file)"
exit [expr {$failing > 0 || [llength $failures] > 0}]
