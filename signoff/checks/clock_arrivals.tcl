# ============================================================================
# clock_arrivals.tcl    Clock arrival at every register and macro pin
# ============================================================================

proc require_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "clock_arrivals: $name is not set"
  }
  return $::env($name)
}

set corner   [require_env CHECK_CORNER]
set odb_file [require_env CHECK_DB]
set sdc_file [require_env CHECK_SDC]
set out_file [require_env CHECK_OUT]
set spef_dir [expr {[info exists ::env(CHECK_SPEF_DIR)] ? $::env(CHECK_SPEF_DIR) : ""}]
set_thread_count 4

foreach file [list $odb_file $sdc_file] {
  if {![file isfile $file]} {
    error "clock_arrivals: $file does not exist"
  }
}

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

foreach lib [require_env CHECK_LIBS] {
  read_liberty $lib
}
read_liberty [require_env MACRO_LIB]
read_db $odb_file
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Tree figures are nominal, so the sign-off derates are taken out again.
unset_timing_derate

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set spef_files {}
if {$spef_dir ne "" && [file isdirectory $spef_dir]} {
  set spef_files [glob -nocomplain -directory $spef_dir *.spef]
}
# The corner is matched on the file's own name: a folder such as
# build/signoff holds "ff" too.
set chosen {}
foreach file $spef_files {
  if {[string match -nocase "*$corner*" [file tail $file]]} {
    lappend chosen $file
  }
}
if {[llength $chosen] == 0 && [llength $spef_files] == 1} {
  set chosen $spef_files
}
if {[llength $chosen] == 1} {
  read_spef [lindex $chosen 0]
  set parasitics "extracted, [lindex $chosen 0]"
} elseif {[llength $spef_files] > 1} {
  error "clock_arrivals: no single SPEF for corner $corner among $spef_files"
} else {
  source [require_env RC_SETUP]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock_arrivals: corner $corner, parasitics $parasitics"

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock pins below a net, through buffers and inverters only
proc gated_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[gated_sinks [$out getNet]]
        }
      }
    } else {
      lappend sinks [pin_name $iterm]
    }
  }
  return $sinks
}

set gate [$block findInst u_clock_ctrl.u_root_gate.u_icg]
if {$gate eq "NULL"} {
  error "clock_arrivals: root gate u_clock_ctrl.u_root_gate.u_icg not found"
}
set gated [dict create]
foreach name [gated_sinks [[$gate findITerm GCLK] getNet]] {
  dict set gated [string map {\\ ""} $name] 1
}

set input_cells [get_fanout -from [get_ports {sym_data[*] sym_valid sym_idle}] -endpoints_only -only_cells]
set dac_cells   [get_fanin -to [get_ports {dac_code[*]}] -startpoints_only -only_cells]
set group [dict create]
foreach cell $input_cells {
  dict set group [get_full_name $cell] input
}
foreach cell $dac_cells {
  dict set group [get_full_name $cell] dac
}

set macro_clock {rclk clk_core wclk clk_mon}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    dict set group [string map {\\ ""} [$inst getName]] macro
  }
}
if {[llength $macros] == 0} {
  error "clock_arrivals: the database holds no macro"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

set handle [open $out_file w]
puts $handle "# corner $corner, database [file normalize $odb_file], parasitics $parasitics, no derate, ps"
puts $handle "clock\tpin\tmaster\tgroup\tgated\tarrival_ps"
set counts [dict create]

# The timer counts the macros among the registers of their read clock, so a
# pin already written is skipped.
set written [dict create]

proc write_pin {handle clock pin kind} {
  upvar gated gated group group counts counts written written
  set name [get_full_name $pin]
  if {[dict exists $written $name]} {
    return
  }
  dict set written $name 1
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "clock_arrivals: $clock reaches $name with no arrival"
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  set tag $kind
  if {[dict exists $group $cell]} {
    set tag [dict get $group $cell]
  }
  set behind [expr {[dict exists $gated $name] ? 1 : 0}]
  puts $handle [format "%s\t%s\t%s\t%s\t%d\t%.2f" $clock $name \
                  [get_property [get_cells -of_objects $pin] ref_name] $tag $behind $arrival]
  dict incr counts $clock
}

foreach clock {clk_core clk_mon clk_ring} {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    write_pin $handle $clock $pin register
  }
}
foreach inst $macros {
  foreach {mterm clock} $macro_clock {
    write_pin $handle $clock [get_pins [pin_name [$inst findITerm $mterm]]] macro
  }
}
close $handle

foreach clock {clk_core clk_mon clk_ring} {
  puts [format "clock_arrivals: %-9s %6d pins" $clock [dict get $counts $clock]]
}
puts "clock_arrivals: [dict size $gated] pins behind the root gate, [llength $input_cells] input and\
      [llength $dac_cells] DAC registers, written to $out_file"
