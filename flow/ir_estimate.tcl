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

# The platform gives M8 and M9 no resistance, which stops the solver.
set_layer_rc -layer M8 -resistance $M8_RESISTANCE -capacitance 1e-10
set_layer_rc -layer M9 -resistance $M9_RESISTANCE -capacitance 1e-10

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set_power_activity -input -activity $INPUT_ACTIVITY

# Propagated activity reaches the outputs of tie cells, and a tie cell that
# holds a thousand loads then reads as a hot spot on its rail.
set tie_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ TIE*"] -filter "direction == output"]
if {[llength $tie_pins] > 0} {
  set_power_activity -pins $tie_pins -activity 0
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] == [require_env MACRO_NAME]} {
    lappend macros [$inst getName]
    set_pdnsim_inst_power -inst [$inst getName] -power $MACRO_POWER_W
  }
}
tee -variable power_log {
  report_power
}
set power_report [open $reports/6_power.rpt w]
puts $power_report $power_log
close $power_report
# The solver takes the macros at 1.5 mW each, not at their Liberty power.
if {![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_log -> total_watts]
    || ![regexp {\nMacro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_log -> liberty_macro_watts]} {
  puts "ERROR: no total or macro line in the power report"
  exit 1
}
set cell_watts [expr {$total_watts - $liberty_macro_watts}]
set macro_watts [expr {[llength $macros] * $MACRO_POWER_W}]

# ----------------------------------------------------------------------------
# Micro-bumps
# ----------------------------------------------------------------------------

# Each rail has a bump every 50 um in x and y, and the VSS lattice is offset
# from the VDD lattice by half a pitch in both, a checkerboard centred on the
# die. A source covers the 16 um pad, so every M9 strap of the net under the
# pad is fed.
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set half [expr {$BUMP_PITCH / 2}]
set origin_x [expr {($die_width - $half - $BUMP_PITCH * floor(($die_width - $half) / $BUMP_PITCH)) / 2}]
set origin_y [expr {($die_height - $half - $BUMP_PITCH * floor(($die_height - $half) / $BUMP_PITCH)) / 2}]

foreach net {VDD VSS} shift [list 0 $half] {
  set bumps($net) {}
  set source [open $reports/6_bumps_$net.csv w]
  for {set x [expr {$origin_x + $shift}]} {$x < $die_width} {set x [expr {$x + $BUMP_PITCH}]} {
    for {set y [expr {$origin_y + $shift}]} {$y < $die_height} {set y [expr {$y + $BUMP_PITCH}]} {
      puts $source [format "%.3f,%.3f,%s,%s" $x $y $BUMP_PAD $SUPPLY_VOLTAGE]
      lappend bumps($net) [list $x $y]
    }
  }
  close $source
}

# Feed points for the sign-off IR check: three points along each M9 strap of
# the net under each pad.
set top_layer [lindex [require_env SUPPLY_LAYERS] end]
set points [open $reports/6_sources.toml w]
puts $points "\[power\]"
foreach net {VDD VSS} {
  set feeds {}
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
          }
        }
      }
    }
  }
  puts $points "sources.$net = \[[join $feeds {, }]\]"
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
puts $report [format "  %-28s %s" "input activity" $INPUT_ACTIVITY]
puts $report ""
puts $report [format "  %-5s %6s %10s %8s %8s" net bumps "worst mV" "%" limit]

set failed 0
foreach net {VDD VSS} {
  set start [clock seconds]
  tee -variable solver_log [list analyze_power_grid -net $net -vsrc $reports/6_bumps_$net.csv \
    -voltage_file $reports/6_ir_$net.csv -error_file $reports/6_ir_$net.err]
  if {![regexp {Worstcase IR drop\s*:\s*([-0-9.e]+)\s*V} $solver_log -> drop]} {
    puts "ERROR: no worst-case drop in the solver output for $net"
    exit 1
  }
  set percent [expr {100.0 * $drop / $SUPPLY_VOLTAGE}]
  if {$percent > $IR_LIMIT_PCT} {
    set failed 1
  }
  puts $report [format "  %-5s %6d %10.2f %8.2f %7.1f%%  (%d s)" $net [llength $bumps($net)] \
    [expr {$drop * 1e3}] $percent $IR_LIMIT_PCT [expr {[clock seconds] - $start}]]
}
close $report

if {$failed} {
  puts "ERROR: static drop above $IR_LIMIT_PCT% on a rail"
  exit 1
}
