# ============================================================================
# views.tcl             Hand-off views of the routed block, one corner
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/layout_settings.tcl

set odb_in  [require_env IN_DB]
set out_dir [require_env VIEW_DIR]
set mode    [require_env VIEW_MODE]
set corner  [require_env VIEW_CORNER]
set_thread_count [require_env NUM_THREADS]
file mkdir $out_dir

# One corner is loaded per session: with several, every view gets the slow
# corner's clock to output and hides hold at the DSP top.
foreach lib [require_env VIEW_LIBS] {
  read_liberty $lib
}
read_db $odb_in

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set spef $out_dir/txlin_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [require_env RCX_RULES]
write_spef $spef
read_spef $spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The mode's SDC is read without its drivers, loads and port delays.
# write_timing_model counts a driving cell into every arc, that of the clock
# port too, and it keeps the delay of the SDC's port load in every output
# arc, because a load set in this session is timed only once the SPEF is
# read again. The model's output arcs are tables over the load, so the top
# supplies both. The port delays are kept aside, each with its clock, for
# the derate measurement below.
set port_clocks {}
proc keep_port_clock {direction arguments} {
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  foreach port [lindex $arguments end] {
    dict set ::port_clocks [get_full_name $port] [list $direction $clock]
  }
}
set ignored {set_driving_cell set_load set_input_delay set_output_delay}
foreach command $ignored {
  rename $command views_$command
}
proc set_driving_cell {args} {}
proc set_load {args} {}
proc set_input_delay {args} { keep_port_clock input $args }
proc set_output_delay {args} { keep_port_clock output $args }
set ::clock_tree_built 1
read_sdc [require_env VIEW_SDC]
foreach command $ignored {
  rename $command {}
  rename views_$command $command
}

set model $out_dir/txlin_${mode}_$corner.lib
write_timing_model -library_name txlin_${mode}_$corner -cell_name txlin $model.tmp

# ----------------------------------------------------------------------------
# Derates folded into the model
# ----------------------------------------------------------------------------

# write_timing_model measures with the derates set aside and with an ideal
# transition at the inputs, and the top derates no constraint arc. Each
# input constraint is therefore rebuilt as a table over the input's
# transition: the model's value moved by what the block's derates and that
# transition cost the worst path of its port and edge, found with each port
# at zero delay from its clock and no uncertainty. An arc also holds one
# clock to output delay, the latest, which the top would take for hold too,
# so a second library for hold analysis gets each output's earliest delay.
set input_slews {0 15 30 60}

foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
}
set clocked_inputs {}
dict for {name entry} $port_clocks {
  lassign $entry direction clock
  set_${direction}_delay 0 -clock $clock [get_ports $name]
  if {$direction eq "input"} { lappend clocked_inputs [get_ports $name] }
}

proc port_paths {name direction edge min_max} {
  set where [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
  return [find_timing_paths $where [get_ports $name] -path_delay $min_max -group_path_count 1]
}

# Worst slack, or latest data arrival, of a set of paths in ps
proc worst {paths what} {
  set found ""
  foreach path $paths {
    if {$what eq "slack"} {
      set value [get_property $path slack]
      if {$found eq "" || $value < $found} { set found $value }
    } else {
      set value [sta::time_sta_ui [$path data_arrival_time]]
      if {$found eq "" || $value > $found} { set found $value }
    }
  }
  return $found
}

proc measure {state directions} {
  dict for {name entry} $::port_clocks {
    set direction [lindex $entry 0]
    if {$direction ni $directions} continue
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        dict set ::measured $state $name $edge setup [worst [port_paths $name input $edge max] slack]
        dict set ::measured $state $name $edge hold  [worst [port_paths $name input $edge min] slack]
      } else {
        dict set ::measured $state $name $edge late  [worst [port_paths $name output $edge max] arrival]
        dict set ::measured $state $name $edge early [worst [port_paths $name output $edge min] arrival]
      }
    }
  }
}

set measured {}
foreach slew $input_slews {
  set_input_transition $slew $clocked_inputs
  measure derated_$slew input
}
unset_timing_derate
set_input_transition 0 $clocked_inputs
measure plain {input output}

proc finite {value} {
  return [expr {$value ne "" && [string is double -strict $value] && ![string match -nocase *inf* $value]}]
}

# The moves of one table: one for each input transition of a constraint, or
# the one from latest to earliest clock to output
proc moves {name edge kind} {
  set plain [expr {[dict exists $::measured plain $name $edge $kind] ? [dict get $::measured plain $name $edge $kind] : ""}]
  if {$kind eq "early"} {
    set late [expr {[dict exists $::measured plain $name $edge late] ? [dict get $::measured plain $name $edge late] : ""}]
    return [expr {[finite $plain] && [finite $late] ? [list [expr {$plain - $late}]] : {0.0}}]
  }
  set found {}
  foreach slew $::input_slews {
    set derated [expr {[dict exists $::measured derated_$slew $name $edge $kind] ? [dict get $::measured derated_$slew $name $edge $kind] : ""}]
    lappend found [expr {[finite $plain] && [finite $derated] ? $plain - $derated : 0.0}]
  }
  return $found
}

# Rewrites the constraint tables of the inputs, and for the hold library the
# delay tables of the outputs
proc write_model {path text library hold_library} {
  set channel [open $path w]
  puts $channel "/* Generated by flow/views.tcl with write_timing_model from [file tail $::odb_in], mode $::mode,\
    corner $::corner, derates folded into the constraints[expr {$hold_library ? {, earliest clock to output} : {}}] */"
  set slews [join [lmap slew $::input_slews {format %.5f $slew}] {, }]
  set pin ""
  set kind ""
  set edge ""
  set template_written 0
  foreach line [split [string trimright $text] \n] {
    if {[regexp {^\s*library\s*\((\S+)\)} $line]} {
      set line [regsub {\(\S+\)} $line "($library)"]
    }
    if {!$template_written && [regexp {^\s*(lu_table_template|type|cell)\s*\(} $line]} {
      puts $channel "  lu_table_template(input_transition) {\n    variable_1 : constrained_pin_transition;\n    index_1(\"$slews\");\n  }"
      set template_written 1
    }
    regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin
    if {[regexp {^\s*timing\(\)} $line]} { set kind ""; set edge "" }
    if {[regexp {timing_type\s*:\s*(setup|hold)_} $line -> check]} { set kind $check }
    if {[regexp {timing_type\s*:\s*(rising|falling)_edge} $line]} { set kind early }
    if {[regexp {^\s*(rise|fall)_constraint} $line -> edge] && $kind in {setup hold}} {
      set line [regsub {\(scalar\)} $line {(input_transition)}]
    }
    regexp {^\s*cell_(rise|fall)} $line -> edge
    if {[regexp {^\s*(rise|fall)_transition} $line]} { set edge "" }
    if {[regexp {^(\s*)values\("([^"]*)"\);} $line -> indent numbers] && $edge ne ""} {
      if {$kind in {setup hold}} {
        set value [string trim $numbers]
        set line "${indent}index_1(\"$slews\");\n${indent}values(\"[join [lmap move [moves $pin $edge $kind] {format %.5f [expr {$value + $move}]}] {, }]\");"
      } elseif {$kind eq "early" && $hold_library} {
        set move [lindex [moves $pin $edge early] 0]
        set line "${indent}values(\"[join [lmap number [split $numbers ,] {format %.5f [expr {[string trim $number] + $move}]}] {, }]\");"
      }
    }
    puts $channel $line
  }
  close $channel
}

set text [read [set channel [open $model.tmp]]]
close $channel
file delete $model.tmp
write_model $model $text txlin_${mode}_$corner 0
write_model $out_dir/txlin_${mode}_${corner}_hold.lib $text txlin_${mode}_${corner}_hold 1

# ----------------------------------------------------------------------------
# Hand-off SDC
# ----------------------------------------------------------------------------

# The SDC is read again as a whole but for drivers and loads, and written
# with the port budgets that the model's corner and mean clock arrival gave.
foreach command {set_driving_cell set_load} {
  rename $command views_$command
  proc $command {args} {}
}
read_sdc [require_env VIEW_SDC]
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename views_$command $command
}
# The zero transitions of the measurement above stay in the session and are
# dropped from the file.
set sdc $out_dir/txlin_${mode}_$corner.sdc
write_sdc -no_timestamp $sdc.tmp
set channel [open $sdc.tmp]
set lines [split [read $channel] \n]
close $channel
set channel [open $sdc w]
puts $channel "# Generated by flow/views.tcl with write_sdc from [file tail $odb_in], mode $mode, corner $corner"
foreach line $lines {
  if {![string match set_input_transition* $line]} { puts $channel $line }
}
close $channel
file delete $sdc.tmp

# ----------------------------------------------------------------------------
# Abstract and netlist, once
# ----------------------------------------------------------------------------

# The abstract's blanket obstruction on M9 is dropped, because M9 holds
# nothing but the supply straps, which are the block's VDD and VSS pins.
if {$mode eq "func" && $corner eq "TYPICAL"} {
  set lef $out_dir/txlin.lef
  write_abstract_lef -bloat_occupied_layers $lef.tmp
  set channel [open $lef.tmp]
  set lines [split [read $channel] \n]
  close $channel
  set channel [open $lef w]
  puts $channel "# Generated by flow/views.tcl with write_abstract_lef from [file tail $odb_in]"
  set in_obs 0
  set skip 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} { set skip [expr {$layer eq "M9"}] }
    if {$in_obs && [regexp {^\s*END(\s|$)} $line]} { set in_obs 0; set skip 0 }
    if {!$skip} { puts $channel $line }
  }
  close $channel
  file delete $lef.tmp

  write_verilog $out_dir/txlin.v
}
