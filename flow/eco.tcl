# ============================================================================
# eco.tcl               Hold fixes by threshold swaps after routing
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/layout_settings.tcl
source $flow_dir/clock_tools.tcl

set odb_in      [require_env IN_DB]
set odb_out     [require_env OUT_DB]
set mode        [require_env ECO_MODE]
set sdc_file    [require_env ECO_SDC]
set spef_prefix [require_env ECO_SPEF]
set eco_dir     [require_env ECO_DIR]
set margin      [require_env HOLD_ECO_MARGIN_PS]
set_thread_count [require_env NUM_THREADS]
file mkdir $eco_dir

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set ECO_CORNERS        {slow SS LIBS_SLOW typical TT LIBS_TYPICAL fast FF LIBS_FAST}
set ECO_HOLD_CORNERS   {typical fast}
set ECO_SETUP_GUARD_PS 100.0
set ECO_ROUNDS         20
set ECO_ENDPOINTS      2000
set ECO_STOP_MASTERS   {SDF* DFF* DLL* DHL* ICG* fakeregfile*}
set ECO_SWAP_MASTERS   {BUF* INV* HB*}

# ----------------------------------------------------------------------------
# Timing view of the mode
# ----------------------------------------------------------------------------

define_corners slow typical fast
foreach {corner tag variable} $ECO_CORNERS {
  foreach lib [require_env $variable] {
    if {[file extension $lib] ne ".gz"} {
      set lib [ungated_copy $lib $eco_dir/liberty]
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
foreach {corner tag variable} $ECO_CORNERS {
  read_spef -corner $corner ${spef_prefix}_$tag.spef
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# A buffer or inverter on a failing hold path is swapped to the next slower
# threshold flavour (SLVT to LVT, LVT to RVT). The flavours share their
# layout but for the implant, so no wire changes and the extracted
# parasitics stay valid. A cell whose setup slack is below the guard is
# left alone.
proc slower_master {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      set block_master [[ord::get_db] findMaster $name]
      set old_master [[ord::get_db] findMaster $master]
      if {$block_master eq "NULL" || [llength [get_lib_cells -quiet */$name]] == 0} {
        return ""
      }
      if {[$block_master getWidth] != [$old_master getWidth]
          || [$block_master getHeight] != [$old_master getHeight]} {
        return ""
      }
      return $name
    }
  }
  return ""
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Output pins of the swappable cells on a path's data part, endpoint first
proc path_candidates {path_end} {
  set pins {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {[matches_any $master $::ECO_STOP_MASTERS]} {
      break
    }
    if {[matches_any $master $::ECO_SWAP_MASTERS] && [slower_master $master] ne ""} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# The candidate with the most setup slack, or none
proc swap_candidate {pin_names} {
  set best ""
  set best_slack 0
  foreach name $pin_names {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup < $::ECO_SETUP_GUARD_PS} {
      continue
    }
    if {$best eq "" || $setup eq "INF" || $setup > $best_slack} {
      set best [get_full_name [get_cells -of_objects $pin]]
      set best_slack [expr {$setup eq "INF" ? 1e9 : $setup}]
    }
  }
  return $best
}

set start [clock seconds]
set before [worst_slack -min]
set swaps {}
for {set round 1} {$round <= $ECO_ROUNDS} {incr round} {
  set path_ends [find_timing_paths -path_delay min -scenes $ECO_HOLD_CORNERS \
                   -group_path_count $ECO_ENDPOINTS -endpoint_path_count 1 -slack_max $margin]
  if {[llength $path_ends] == 0} {
    break
  }
  set endpoints [llength $path_ends]

  # Any further timing query frees the path ends, so their pins are read
  # first, and every candidate is chosen before the first swap.
  set paths {}
  foreach path_end $path_ends {
    lappend paths [path_candidates $path_end]
  }
  set path_ends {}
  set chosen {}
  foreach pin_names $paths {
    set name [swap_candidate $pin_names]
    if {$name ne ""} {
      dict set chosen $name 1
    }
  }
  set swapped 0
  foreach name [dict keys $chosen] {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set slower [slower_master $master]
    replace_cell $inst [lindex [get_lib_cells */$slower] 0]
    lappend swaps [list $name $master $slower]
    incr swapped
  }
  puts "eco: $mode round $round, $endpoints endpoints under $margin ps, $swapped swaps"
  if {$swapped == 0} {
    break
  }
}
set left [llength [find_timing_paths -path_delay min -scenes $ECO_HOLD_CORNERS \
                     -group_path_count $ECO_ENDPOINTS -endpoint_path_count 1 -slack_max 0]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $eco_dir/eco_$mode.rpt w]
puts $report "Threshold swaps of txlin in mode $mode"
puts $report [format "  %-28s %s" "constraints" [file tail $sdc_file]]
puts $report [format "  %-28s %s ps" "hold margin" $margin]
puts $report [format "  %-28s %s s" "run time" [expr {[clock seconds] - $start}]]
puts $report [format "  %-28s %.2f ps" "worst hold before" $before]
foreach {corner tag variable} $ECO_CORNERS {
  puts $report [format "  %-28s %.2f ps" "worst hold $tag" [worst_slack -min -corner $corner]]
  puts $report [format "  %-28s %.2f ps" "worst setup $tag" [worst_slack -max -corner $corner]]
}
puts $report [format "  %-28s %d" "cells swapped" [llength $swaps]]
puts $report [format "  %-28s %d" "hold violators left" $left]
foreach swap $swaps {
  puts $report [format "    %-56s %-24s -> %s" {*}$swap]
}
close $report

write_db $odb_out
