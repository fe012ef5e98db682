# ============================================================================
# ir_estimate.tcl       Static IR drop at assumed micro-bumps
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/layout_settings.tcl

set odb_in   [require_env IN_DB]
set sdc_file [require_env FLOW_SDC]
set reports  [require_env REPORT_DIR]
set_thread_count [require_env NUM_THREADS]
file mkdir $reports

read_platform_liberty LIBS_TYPICAL
read_db $odb_in
read_sdc $sdc_file
source [require_env RC_SETUP]

# Sheet and cut resistances as sign-off's drop analysis takes them: the
# platform's RC per micron times the layer's minimum width. The platform
# gives M8 and M9 none, and they take M7's sheet value.
set tech [ord::get_db_tech]
foreach {layer ohms} $IR_LAYER_OHMS {
  [$tech findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set_power_activity -global -activity $DATA_ACTIVITY -clock clk_core

# Propagated activity reaches the outputs of tie cells, and a tie cell that
# holds a thousand loads then reads as a hot spot on its rail.
set tie_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ TIE*"] -filter "direction == output"]
if {[llength $tie_pins] > 0} {
  set_power_activity -pins $tie_pins -activity 0
}

# The RAM clocks carry most of the block's power. The read clock runs with
# the gated core clock, the write clock with clk_mon, and each RAM gets the
# specification's 1.5 mW on top of its Liberty power, as at sign-off. The
# solver adds the power set here to the instance's Liberty power.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] == [require_env MACRO_NAME]} {
    lappend macros [$inst getName]
  }
}
foreach name $macros {
  set_power_activity -pins [get_pins $name/rclk] -activity [expr {2 * $CORE_ACTIVE_SHARE}] -duty 0.5 -clock clk_core
  set_power_activity -pins [get_pins $name/wclk] -activity 2 -duty 0.5 -clock clk_mon
}
set macro_watts 0.0
foreach name $macros {
  set liberty_watts [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 3]
  set_pdnsim_inst_power -inst $name -power $MACRO_POWER_W
  set macro_watts [expr {$macro_watts + $liberty_watts + $MACRO_POWER_W}]
}
tee -variable power_log {
  report_power
}
set power_report [open $reports/6_power.rpt w]
puts $power_report $power_log
close $power_report
if {![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_log -> total_watts]
    || ![regexp {\nMacro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_log -> liberty_macro_watts]} {
  puts "ERROR: no total or macro line in the power report"
  exit 1
}
set cell_watts [expr {$total_watts - $liberty_macro_watts}]

# ----------------------------------------------------------------------------
# Micro-bumps
# ----------------------------------------------------------------------------

# Each rail has a bump every 50 um in x and y, and the VSS lattice is offset
# from the VDD lattice by half a pitch in both, a checkerboard centred on the
# die.
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set half [expr {$BUMP_PITCH / 2}]
set origin_x [expr {($die_width - $half - $BUMP_PITCH * floor(($die_width - $half) / $BUMP_PITCH)) / 2}]
set origin_y [expr {($die_height - $half - $BUMP_PITCH * floor(($die_height - $half) / $BUMP_PITCH)) / 2}]

foreach net {VDD VSS} shift [list 0 $half] {
  set bumps($net) {}
  for {set x [expr {$origin_x + $shift}]} {$x < $die_width} {set x [expr {$x + $BUMP_PITCH}]} {
    for {set y [expr {$origin_y + $shift}]} {$y < $die_height} {set y [expr {$y + $BUMP_PITCH}]} {
      lappend bumps($net) [list $x $y]
    }
  }
}

# Feed points for the sign-off IR check: three points along each M9 strap of
# the net under each pad. The solver feeds a net over all of its pins, so the
# estimate turns the M9 pins into plain straps and makes the feed points,
# each a square of FEED_SIZE, the net's only pin shapes.
set top_layer [lindex [require_env SUPPLY_LAYERS] end]
set points [open $reports/6_sources.toml w]
puts $points "\[power\]"
foreach net {VDD VSS} {
  set feeds {}
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] != $top_layer} {
        continue
      }
      set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      foreach bump $bumps($net) {
        lassign $bump x y
        if {abs($centre - $x) > $BUMP_PAD / 2} {
          continue
        }
        foreach offset [list [expr {-$BUMP_PAD / 4}] 0 [expr {$BUMP_PAD / 4}]] {
          set feed_y [expr {$y + $offset}]
          if {$feed_y > [ord::dbu_to_microns [$box yMin]] && $feed_y < [ord::dbu_to_microns [$box yMax]]} {
            lappend feeds [format {["%s", %.3f, %.3f]} $top_layer $centre $feed_y]
            lappend boxes [list $centre $feed_y]
          }
        }
      }
    }
  }
  puts $points "sources.$net = \[[join $feeds {, }]\]"

  set supply [[ord::get_db_block] findNet $net]
  set strap [odb::dbSWire_create $supply ROUTED]
  foreach bterm [$supply getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $strap [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set feed_pin [odb::dbBPin_create [lindex [$supply getBTerms] 0]]
  set layer [$tech findLayer $top_layer]
  set half_size [expr {$FEED_SIZE / 2}]
  foreach box $boxes {
    lassign $box x y
    odb::dbBox_create $feed_pin $layer {*}[lmap value [list [expr {$x - $half_size}] [expr {$y - $half_size}] \
      [expr {$x + $half_size}] [expr {$y + $half_size}]] {ord::microns_to_dbu $value}]
  }
  $feed_pin setPlacementStatus FIRM
  set feed_count($net) [llength $boxes]
}
close $points

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------

set report [open $reports/6_ir.rpt w]
puts $report "Static IR estimate of txlin"
puts $report [format "  %-28s %.1f mW" "cell power (TT, estimated)" [expr {$cell_watts * 1e3}]]
puts $report [format "  %-28s %.1f mW" "macro power" [expr {$macro_watts * 1e3}]]
puts $report [format "  %-28s %.2f W/mm2" "density over the die" \
  [expr {($cell_watts + $macro_watts) / ($die_width * $die_height * 1e-6)}]]
puts $report [format "  %-28s %s per core cycle" "data activity" $DATA_ACTIVITY]
puts $report ""
puts $report [format "  %-5s %6s %6s %10s %8s %8s" net bumps feeds "worst mV" "%" limit]

set failed 0
foreach net {VDD VSS} {
  set start [clock seconds]
  tee -variable solver_log [list analyze_power_grid -net $net \
    -voltage_file $reports/6_ir_$net.csv -error_file $reports/6_ir_$net.err]
  if {![regexp {Worstcase IR drop\s*:\s*([-0-9.e]+)\s*V} $solver_log -> drop]} {
    puts "ERROR: no worst-case drop in the solver output for $net"
    exit 1
  }
  set percent [expr {100.0 * $drop / $SUPPLY_VOLTAGE}]
  if {$percent > $IR_LIMIT_PCT - $IR_MARGIN_PCT} {
    set failed 1
  }
  puts $report [format "  %-5s %6d %6d %10.2f %8.2f %7.1f%%  (%d s)" $net [llength $bumps($net)] $feed_count($net) \
    [expr {$drop * 1e3}] $percent $IR_LIMIT_PCT [expr {[clock seconds] - $start}]]
}
close $report

if {$failed} {
  puts "ERROR: static drop above $IR_LIMIT_PCT% less the $IR_MARGIN_PCT point margin on a rail"
  exit 1
}
