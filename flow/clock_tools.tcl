# ============================================================================
# clock_tools.tcl       Clock tree settings and tree editing procedures
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set CLOCK_WIRE_LAYER      M5
set CTS_ROOT_BUFFER       BUFx12f_ASAP7_75t_SL
set CTS_BUFFERS           {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set CTS_DELAY_BUFFER      BUFx2_ASAP7_75t_SL
set CTS_CLUSTER_SIZE      24
set CTS_CLUSTER_DIAMETER  40
set BRANCH_MATCH_PS       10
set SHIFT_MATCH_PS        20
set SETUP_MARGIN_PS       5
set HOLD_MARGIN_PS        8
set HOLD_BUFFER_PERCENT   8
set HOLD_PAD_BUFFER       BUFx2_ASAP7_75t_L
set HOLD_ITERATIONS       2000
set DONT_USE_CELLS        {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* SDF* DHL* DLL*}

set ROOT_GATE             u_clock_ctrl.u_root_gate.u_icg
set CLOCK_MUXES           {core u_clock_ctrl.u_core_mux.u_mux mon u_clock_ctrl.u_mon_mux.u_mux ring u_clock_ctrl.u_ring_mux.u_mux}

# ----------------------------------------------------------------------------
# Liberty at both corners
# ----------------------------------------------------------------------------

# The macro has a typical view only, so the same view serves both corners.
proc read_corner_liberty {} {
  define_corners slow fast
  foreach lib [require_env LIBS_SLOW] {
    read_liberty -corner slow $lib
  }
  read_liberty -corner slow [require_env MACRO_LIB]
  foreach lib [require_env LIBS_FAST] {
    read_liberty -corner fast $lib
  }
  read_liberty -corner fast [require_env MACRO_LIB]
}

# ----------------------------------------------------------------------------
# Tree traversal
# ----------------------------------------------------------------------------

proc is_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

# Clock pins reached from a net through buffers and inverters only
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$out getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Mean late arrival, in ps, at the slow corner, over pins given by name
proc mean_arrival {pin_names} {
  set sum 0.0
  set count 0
  foreach name $pin_names {
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "mean_arrival: no timed pin among [llength $pin_names]"
  }
  return [expr {$sum / $count}]
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# Returns {macro pin net {register sink instances}} for each read clock
# pin. The write clocks keep their own macro tree: the monitor registers
# sit by the engine, far from most macros, and the broadcast write has two
# nanoseconds of margin either way.
proc detach_macro_clock_pins {block} {
  set detached {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin {rclk} {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "detach_macro_clock_pins: [$inst getName]/$pin is unconnected"
      }
      set registers {}
      foreach sink [$net getITerms] {
        set other [$sink getInst]
        set master [[$other getMaster] getName]
        if {[$sink isInputSignal] && ([string match DFF* $master] || [string match SDF* $master])} {
          lappend registers [$other getName]
        }
      }
      lappend detached [list [$inst getName] $pin [$net getName] $registers]
      $iterm disconnect
    }
  }
  return $detached
}

# Each pin joins the leaf net of the nearest register that shared its net.
proc attach_macro_clock_pins {block detached} {
  foreach entry $detached {
    lassign $entry macro_name pin net_name registers
    set macro [$block findInst $macro_name]
    set box [$macro getBBox]
    set mx [expr {([$box xMin] + [$box xMax]) / 2}]
    set my [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach name $registers {
      set register [$block findInst $name]
      lassign [$register getLocation] rx ry
      set distance [expr {abs($rx - $mx) + abs($ry - $my)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $register
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "attach_macro_clock_pins: no register shared $net_name with $macro_name/$pin"
    }
    set leaf ""
    foreach iterm [$best getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        set leaf [$iterm getNet]
      }
    }
    if {$leaf eq "" || $leaf eq "NULL"} {
      error "attach_macro_clock_pins: [$best getName] has no clock net"
    }
    [$macro findITerm $pin] connect $leaf
  }
}

# ----------------------------------------------------------------------------
# Root gate and free branch
# ----------------------------------------------------------------------------

proc mux_output {block key} {
  set inst [$block findInst [dict get $::CLOCK_MUXES $key]]
  if {$inst eq "NULL"} {
    error "mux_output: clock mux $key not found"
  }
  return [output_net $inst]
}

proc move_gate_to_root {block gate_name} {
  set gate [$block findInst $gate_name]
  set clock_pin [$gate findITerm CLK]
  set root [mux_output $block core]
  $clock_pin disconnect
  $clock_pin connect $root
}

# Delays the earlier core branch at its root until the two mean arrivals
# are within tolerance. Writes both figures to the report.
proc match_free_branch {block gate_name buffer tolerance_ps report_file} {
  set gate [$block findInst $gate_name]
  set gated_pins [lmap iterm [tree_sinks [output_net $gate]] {iterm_name $iterm}]
  set root [mux_output $block core]
  set free_pins {}
  foreach iterm [tree_sinks $root] {
    if {[[$iterm getInst] getName] ne $gate_name} {
      lappend free_pins [iterm_name $iterm]
    }
  }

  set_case_analysis 0 [get_ports scan_mode]
  set handle [open $report_file w]
  puts $handle "Core branches at the slow corner, mean late arrival in ps"
  puts $handle [format "  %-8s %-8s %-10s %-10s" step buffers gated free]
  set inserted 0
  for {set step 0} {$step < 40} {incr step} {
    estimate_parasitics -placement
    set gated [mean_arrival $gated_pins]
    set free  [mean_arrival $free_pins]
    puts $handle [format "  %-8d %-8d %-10.1f %-10.1f" $step $inserted $gated $free]
    if {abs($gated - $free) <= $tolerance_ps} {
      break
    }

    # The later branch is the one that stays as built.
    if {$gated > $free} {
      set net $root
      set name clock_free_delay
    } else {
      set net [output_net $gate]
      set name clock_gated_delay
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $gate_name} {
        lappend loads [get_pins [iterm_name $iterm]]
      }
    }
    set dbu [$block getDbUnitsPerMicron]
    lassign [$gate getLocation] gx gy
    insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins $loads \
      -location [list [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}]] \
      -buffer_name ${name}_buffer -net_name ${name}_net
    incr inserted
  }
  puts $handle [format "  %-24s %d" "free sinks" [llength $free_pins]]
  puts $handle [format "  %-24s %d" "gated sinks" [llength $gated_pins]]
  close $handle
  unset_case_analysis [get_ports scan_mode]
  return $inserted
}

# ----------------------------------------------------------------------------
# Shift trunks
# ----------------------------------------------------------------------------

proc match_shift_trunks {block buffer report_file} {
  set handle [open $report_file w]
  puts $handle "Shift clock arrival by tree at the slow corner, mean late arrival in ps"
  set sinks {}
  foreach key {core mon ring} {
    dict set sinks $key [lmap iterm [tree_sinks [mux_output $block $key]] {iterm_name $iterm}]
  }
  set_case_analysis 1 [get_ports scan_mode]
  for {set step 0} {$step < 60} {incr step} {
    estimate_parasitics -placement
    set arrivals {}
    foreach key {core mon ring} {
      dict set arrivals $key [mean_arrival [dict get $sinks $key]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts $handle "  step $step: [join [lmap {key value} $arrivals {format "%s %.1f" $key $value}] {, }]"
    set moved 0
    foreach key {core mon ring} {
      if {$latest - [dict get $arrivals $key] <= $::SHIFT_MATCH_PS} {
        continue
      }
      set mux [$block findInst [dict get $::CLOCK_MUXES $key]]
      set pin [$mux findITerm B1]
      set net [$pin getNet]
      set dbu [$block getDbUnitsPerMicron]
      lassign [$mux getLocation] x y
      insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins [get_pins [iterm_name $pin]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name shift_trunk_${key}_buffer -net_name shift_trunk_${key}_net
      set moved 1
    }
    if {!$moved} {
      break
    }
  }
  unset_case_analysis [get_ports scan_mode]
  close $handle
}

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

proc report_clock_summary {report_file} {
  set handle [open $report_file w]
  puts $handle "Clock latency and skew over all register and macro clock pins, ps"
  close $handle
  foreach scene {slow fast} {
    report_clock_skew -scenes $scene >> $report_file
    foreach clock {clk_core clk_mon clk_ring} {
      report_clock_latency -clocks $clock -scenes $scene >> $report_file
    }
  }
}

# ----------------------------------------------------------------------------
# Scan input padding
# ----------------------------------------------------------------------------

# Most hold misses after the tree are scan hops of a few picoseconds, where
# neighbouring flops of a chain sit on leaves of slightly different arrival.
# One buffer in front of each such SI pin clears them much faster than the
# general repair, which then handles what is left.
proc pad_scan_inputs {block buffer margin_ps report_file} {
  set dbu [$block getDbUnitsPerMicron]

  # Collect first: a slack query after each insertion would time the
  # design again every time.
  set pins {}
  foreach pin [get_pins -hierarchical */SI] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $margin_ps} {
      lappend pins $pin
    }
  }

  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [get_full_name [get_nets -of_objects $pin]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $buffer -net $net -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_hold_pad_buffer -net_name scan_hold_pad_net
  }

  set handle [open $report_file w]
  puts $handle [format "%-24s %d" "scan inputs padded" [llength $pins]]
  puts $handle [format "%-24s %s" "buffer" $buffer]
  puts $handle [format "%-24s %s ps" "margin" $margin_ps]
  close $handle
  return [llength $pins]
}
