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
set MACRO_CLOCK_BUFFER    BUFx4_ASAP7_75t_SL
set MACRO_CLOCK_PINS      {rclk wclk}
set WRITE_CLOCK_BUFFER    BUFx12f_ASAP7_75t_SL
set WRITE_CLOCK_TAP_UM    3.0
set CTS_CLUSTER_SIZE      24
set CTS_CLUSTER_DIAMETER  40
set BRANCH_MATCH_PS       10
set SHIFT_MATCH_PS        20
set SETUP_MARGIN_PS       5
set HOLD_MARGIN_PS        12        ;# 1st percentile of the loss to extraction, run record R13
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
proc read_corner_liberty {{ungated_folder ""}} {
  define_corners slow fast
  foreach corner {slow fast} variable {LIBS_SLOW LIBS_FAST} {
    foreach lib [require_env $variable] {
      if {$ungated_folder ne "" && [file extension $lib] ne ".gz"} {
        set lib [ungated_copy $lib $ungated_folder]
      }
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner [require_env MACRO_LIB]
  }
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

# Returns {macro pin net {register sink instances}} for each RAM clock pin.
# The tree builder would give the RAMs a macro tree of their own: on the
# read clocks it arrived well before the registers and cost hold buffers
# on the read addresses, and on the write clocks its 24 sinks spread over
# 83 ps at SS, more than the skew limit of the monitor tree alone.
proc detach_macro_clock_pins {block} {
  set detached {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin $::MACRO_CLOCK_PINS {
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

# Each pin gets a buffer of its own on the parent net of the leaf that
# clocks the nearest register of its net, so that it arrives with that
# leaf's registers. Hung on the leaf itself, a pin of 25 fF slowed the
# leaf and its registers into the tail of the tree (run record R12).
proc attach_macro_clock_pins {block detached buffer} {
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  set handle [open $::MACRO_CLOCK_REPORT w]
  puts $handle "RAM clock pins, each on a buffer of its own"
  puts $handle [format "  %-52s %-6s %-44s %s" macro pin "parent net" "register"]
  foreach entry $detached {
    lassign $entry macro_name pin net_name registers
    set macro [$block findInst $macro_name]
    set iterm [$macro findITerm $pin]
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach name $registers {
      set register [$block findInst $name]
      lassign [$register getLocation] rx ry
      set distance [expr {abs($rx - $px) + abs($ry - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $register
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "attach_macro_clock_pins: no register shared $net_name with $macro_name/$pin"
    }
    set leaf ""
    foreach register_pin [$best getITerms] {
      if {[[$register_pin getMTerm] getSigType] eq "CLOCK" || [[$register_pin getMTerm] getName] eq "CLK"} {
        set leaf [$register_pin getNet]
      }
    }
    if {$leaf eq "" || $leaf eq "NULL"} {
      error "attach_macro_clock_pins: [$best getName] has no clock net"
    }

    # The leaf's driver is a tree buffer, whose input is the parent net.
    # A register straight on a root net (a gate or mux output) has none.
    set parent $leaf
    set location [$best getLocation]
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set driver_inst [$driver getInst]
      if {[is_tree_buffer $driver_inst]} {
        foreach input [$driver_inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set parent [$input getNet]
          }
        }
        set location [$driver_inst getLocation]
      }
    }

    # Halfway between the leaf's driver and the pin
    lassign $location lx ly
    set x [expr {double($lx + $px) / 2 / $dbu}]
    set y [expr {double($ly + $py) / 2 / $dbu}]
    $iterm connect $parent
    insert_buffer -buffer_cell $buffer -net [$parent getName] -load_pins [get_pins $macro_name/$pin] \
      -location [list $x $y] -buffer_name macro_clock_buffer_${index}_ -net_name macro_clock_net_${index}_
    puts $handle [format "  %-52s %-6s %-44s %s" $macro_name $pin [$parent getName] [$best getName]]
    incr index
  }
  close $handle
  return $index
}

# The builder's own delay buffers at the free core root balance the free
# tree against the gated one while the root gate hangs on a free leaf.
# Once the gate is at the mux output they only delay both branches
# (about 25 ps, run record R12), so they are taken out before matching.
proc remove_root_delay_buffers {block pattern} {
  set names {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  # remove_buffers without an argument strips every buffer of the design.
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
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

# ----------------------------------------------------------------------------
# RAM write clock tree
# ----------------------------------------------------------------------------

# attach_macro_clock_pins serves the read clocks, whose nearest clk_core
# registers sit beside each RAM. The nearest clk_mon registers lie 30 to
# 100 um from the RAMs, and the wire to them made the write clocks the
# latest sinks of the monitor tree, up to 84 ps after its last register
# (6_cts stage of run record R13, before this step). The write clocks get a
# small tree of their own instead: a root buffer on one net of the monitor
# tree, a trunk buffer in each quarter of the core (two rows of RAMs, west
# and east halves), and each RAM's own buffer moved beside its pin. The
# feeding net is chosen among the nets above the write clocks' old parents
# as the one that gives the monitor tree the smallest skew over all its
# sinks.

# Late arrival over every clock pin of a clock's registers and of the
# given macro pins, as {min max}
proc clock_window {clock macro_pins} {
  set pins [all_registers -clock $clock -clock_pins]
  foreach name $macro_pins {
    lappend pins [get_pins $name]
  }
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "clock_window: no timed clock pin of $clock"
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# A net and the nets above it, up to the root of its tree
proc ancestor_nets {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 40} {incr depth} {
    set upper ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_tree_buffer [$iterm getInst]]} {
        set upper [[input_iterm [$iterm getInst]] getNet]
      }
    }
    if {$upper eq ""} {
      break
    }
    set net $upper
    lappend nets $net
  }
  return $nets
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "input_iterm: [$inst getName] has no connected input"
}

# Builds the write clock tree and returns the nets whose pins changed and
# the instances that were added or moved.
proc build_write_clock_trunks {block buffer tap_offset_um report_file} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer]
  set handle [open $report_file w]
  puts $handle "RAM write clock tree, late arrival at the slow corner, ps"

  # Functional clocks only: in shift mode clk_shift drives all three trees.
  set_case_analysis 0 [get_ports scan_mode]
  set macro_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins [$inst getName]/wclk
    }
  }
  estimate_parasitics -placement
  lassign [clock_window clk_mon $macro_pins] earliest latest
  puts $handle [format "  as built: clk_mon %.1f to %.1f, skew %.1f" $earliest $latest [expr {$latest - $earliest}]]

  # Each RAM's own buffer moves beside its pin, and the taps are grouped
  # by quarter of the core.
  set core [$block getCoreArea]
  set xmid [expr {([$core xMin] + [$core xMax]) / 2}]
  set ymid [expr {([$core yMin] + [$core yMax]) / 2}]
  set quarters {}
  set changed {}
  set touched {}
  set old_feed ""
  foreach name $macro_pins {
    set macro [$block findInst [lindex [split $name /] 0]]
    set pin [$macro findITerm wclk]
    set tap ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set tap [$iterm getInst]
      }
    }
    if {$tap eq "" || ![is_tree_buffer $tap]} {
      error "build_write_clock_trunks: $name has no buffer of its own"
    }
    set box [$pin getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    $tap setLocation [expr {int($px - round($tap_offset_um * $dbu))}] [expr {int($py)}]
    lappend touched [$tap getName]
    set input [input_iterm $tap]
    if {$old_feed eq ""} {
      set old_feed [$input getNet]
    }
    lappend changed [[$input getNet] getName] [[$pin getNet] getName]
    set key [expr {$py > $ymid ? "north" : "south"}]_[expr {$px > $xmid ? "east" : "west"}]
    dict lappend quarters $key [list $input $px $py]
  }

  # Root buffer by the old feed's driver, then one trunk a quarter at the
  # middle of its taps
  set candidates [ancestor_nets $old_feed]
  set feed_driver ""
  foreach iterm [$old_feed getITerms] {
    if {[$iterm isOutputSignal]} {
      set feed_driver [$iterm getInst]
    }
  }
  if {$feed_driver eq ""} {
    error "build_write_clock_trunks: [$old_feed getName] has no driver"
  }
  lassign [$feed_driver getLocation] rx ry
  set root [odb::dbInst_create $block $master write_clock_root]
  $root setLocation $rx $ry
  $root setPlacementStatus PLACED
  set root_net [odb::dbNet_create $block write_clock_root_net]
  $root_net setSigType CLOCK
  [$root findITerm Y] connect $root_net
  lappend touched write_clock_root
  foreach key [lsort [dict keys $quarters]] {
    set members [dict get $quarters $key]
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set x [expr {int(round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 - $tap_offset_um * $dbu))}]
    set y [expr {int(round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0))}]
    set trunk [odb::dbInst_create $block $master write_clock_trunk_$key]
    $trunk setLocation $x $y
    $trunk setPlacementStatus PLACED
    set net [odb::dbNet_create $block write_clock_trunk_${key}_net]
    $net setSigType CLOCK
    [$trunk findITerm A] connect $root_net
    [$trunk findITerm Y] connect $net
    foreach member $members {
      set input [lindex $member 0]
      $input disconnect
      $input connect $net
    }
    lappend changed [$net getName]
    lappend touched [$trunk getName]
    puts $handle [format "  trunk %-34s at (%.1f, %.1f), %d taps" [$trunk getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $members]]
  }
  lappend changed [$root_net getName]

  # The feeding net: each net above the old feed in turn, the best kept
  set root_input [$root findITerm A]
  set best ""
  set best_skew 0
  foreach net $candidates {
    $root_input connect $net
    estimate_parasitics -placement
    lassign [clock_window clk_mon $macro_pins] earliest latest
    lassign [clock_window clk_mon {}] reg_earliest reg_latest
    set skew [expr {$latest - $earliest}]
    puts $handle [format "  fed from %-48s %.1f to %.1f, skew %.1f (registers %.1f to %.1f)" \
      [$net getName] $earliest $latest $skew $reg_earliest $reg_latest]
    if {$best eq "" || $skew < $best_skew} {
      set best $net
      set best_skew $skew
    }
    $root_input disconnect
  }
  $root_input connect $best
  lappend changed [$best getName]
  estimate_parasitics -placement
  puts $handle "  kept: fed from [$best getName]"
  foreach pin $macro_pins {
    puts $handle [format "  %s %.1f" $pin [get_property [get_pins $pin] arrival_max_rise]]
  }
  close $handle
  unset_case_analysis [get_ports scan_mode]
  return [list [lsort -unique $changed] [lsort -unique $touched]]
}
