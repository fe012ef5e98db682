# ============================================================================
# repair_hold.tcl       Hold buffers on the patch's endpoints before routing
# ============================================================================

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/layout_settings.tcl
source $flow_dir/clock_tools.tcl

set odb_in     [require_env IN_DB]
set odb_out    [require_env OUT_DB]
set sdc_file   [require_env ECO_SDC]
set mode       [require_env ECO_MODE]
set spef_slow  [require_env SPEF_SLOW]
set spef_fast  [require_env SPEF_FAST]
set nets_file  [require_env CHANGED_NETS]
set pins_file  [require_env ENDPOINTS]
set work       [require_env ECO_WORK]
set margin     [require_env HOLD_MARGIN_PS]
set wire_ff_um [require_env WIRE_FF_PER_UM]
set_thread_count [require_env NUM_THREADS]

set HOLD_BUFFER    BUFx2_ASAP7_75t_R
set SETUP_GUARD_PS 100.0
set ROUNDS         [expr {[info exists ::env(HOLD_ROUNDS)] ? $::env(HOLD_ROUNDS) : 8}]

# ----------------------------------------------------------------------------
# Timing view: sign-off's parasitics, estimates on the changed nets
# ----------------------------------------------------------------------------

define_corners slow fast
foreach {corner variable} {slow LIBS_SLOW fast LIBS_FAST} {
  foreach lib [require_env $variable] {
    if {[file extension $lib] ne ".gz"} {
      set lib [ungated_copy $lib $work/liberty]
    }
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner [require_env MACRO_LIB]
}
read_db $odb_in
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast

# A changed net has no parasitics yet. Its wire is taken as its pins' half
# perimeter at the derived capacitance per micron.
set block [ord::get_db_block]
set estimated 0
foreach name [split [string trim [read [open $nets_file]]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} { continue }
  set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set_load [expr {$hpwl * $wire_ff_um}] [get_nets [$net getName]]
  incr estimated
}
puts "repair_hold: $estimated changed nets estimated at $wire_ff_um fF/um"

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

set endpoints {}
foreach name [split [string trim [read [open $pins_file]]] \n] {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} { lappend endpoints $pin }
}

proc worst_endpoints {endpoints} {
  set rows {}
  foreach pin $endpoints {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold eq "INF" || $hold eq ""} { continue }
    lappend rows [list [get_full_name $pin] $hold $setup]
  }
  return [lsort -real -index 1 $rows]
}

set report [open $work/repair_hold_$mode.rpt w]
set rows [worst_endpoints $endpoints]
set table [open $work/endpoints_$mode.tsv w]
foreach row $rows {
  puts $table [join $row \t]
}
close $table
puts $report "Hold at the patch's endpoints, mode $mode, before repair"
foreach row [lrange $rows 0 9] {
  puts $report [format "  %-64s hold %8.2f ps  setup %s ps" {*}$row]
}
set inserted 0
set next_hold 1
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold(\d+)$} [$inst getName] -> number] && $number >= $next_hold} {
    set next_hold [expr {$number + 1}]
  }
}
for {set round 1} {$round <= $ROUNDS} {incr round} {
  set fixes {}
  foreach row [worst_endpoints $endpoints] {
    lassign $row name hold setup
    if {$hold >= $margin} { break }
    if {$setup ne "INF" && $setup < $SETUP_GUARD_PS} { continue }
    lappend fixes $name
  }
  if {[llength $fixes] == 0} { break }
  foreach name $fixes {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    # Named hold<N> after the last such buffer of the release, as
    # repair_timing names its own, so that the hold cell check counts them
    while {[$block findInst hold$::next_hold] ne "NULL"} { incr ::next_hold }
    set buffer_name hold$::next_hold
    insert_buffer -buffer_cell $HOLD_BUFFER -load_pins $pin -buffer_name $buffer_name \
      -net_name ${buffer_name}_net -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} { set buffer [$candidate getInst] }
    }
    if {[$buffer getMaster] ne [[ord::get_db] findMaster $HOLD_BUFFER]} {
      puts "ERROR: no $HOLD_BUFFER drives $name after insertion"
      exit 1
    }
    $buffer setPlacementStatus NONE
    lappend ::hold_buffers [$buffer getName]
    incr inserted
  }
  puts "repair_hold: $mode round $round, [llength $fixes] buffers"
}

set rows [worst_endpoints $endpoints]
puts $report "After $inserted buffers"
foreach row [lrange $rows 0 9] {
  puts $report [format "  %-64s hold %8.2f ps  setup %s ps" {*}$row]
}
set worst [lindex $rows 0 1]
puts $report [format "  %-28s %.2f ps" "worst endpoint hold" $worst]
puts $report [format "  %-28s %.2f ps" "design hold slow" [worst_slack -min -corner slow]]
puts $report [format "  %-28s %.2f ps" "design hold fast" [worst_slack -min -corner fast]]
puts $report [format "  %-28s %.2f ps" "design setup slow" [worst_slack -max -corner slow]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $work/electrical_$mode.rpt
close $report
puts "repair_hold: $mode, worst endpoint hold $worst ps"
puts "repair_hold: Inserted $inserted hold buffers"
puts "repair_hold: buffers $hold_buffers"
if {$ROUNDS > 0 && $worst < $margin} {
  puts "ERROR: endpoint hold $worst ps is under the margin of $margin ps"
  exit 1
}
write_db $odb_out
