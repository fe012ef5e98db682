# ============================================================================
# check_views.tcl       Test top on the views against flat timing
# ============================================================================

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
  return $::env($name)
}

set form     [require_env CHECK_FORM]
set work_dir [require_env CHECK_WORK]
set view_dir [require_env VIEW_DIR]
set limit_ps 5.0

# An untimed pin reads INF, which Tcl also takes for a double
proc finite {value} {
  return [expr {[string is double -strict $value] && ![string match -nocase *inf* $value]}]
}

proc read_table {path} {
  set rows {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {$line ne ""} { lappend rows [split $line \t] }
  }
  close $channel
  return $rows
}

# Copies the block's port nets into a SPEF of the top: the port node becomes
# the top register's pin or the top port of the same name, block pins and
# nodes get the instance's path, and coupling to inner nets is grounded.
proc write_port_spef {block_spef top_spef} {
  set names {}
  set ports {}
  set section ""
  set input [open $block_spef]
  set output [open $top_spef w]
  while {[gets $input line] >= 0 && $line ne "*NAME_MAP"} {
    puts $output [regsub {^\*DESIGN .*} $line {*DESIGN "views_top"}]
  }
  set section NAME_MAP
  while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET|CONN|CAP|RES|END)\y} $line -> keyword]} {
      if {$keyword eq "D_NET"} {
        lassign $words - id total
        set conn {}
        set port [expr {[dict exists $names $id] ? [dict get $names $id] : ""}]
        set section [expr {[dict exists $ports $port] ? "NET" : ""}]
        if {$section eq ""} continue
        set direction [dict get $ports $port]
        set register [regsub {\[(\d+)\]$} $port {_\1}]_reg
        set driver $port
        if {[llength [get_cells -quiet $register]]} {
          set driver [expr {$direction eq "I" ? "$register:QN" : "$register:D"}]
        }
        puts $output "*D_NET $port $total"
        continue
      }
      if {$keyword in {NAME_MAP PORTS}} { set section $keyword; continue }
      if {$section ne "" && $section ni {NAME_MAP PORTS}} {
        set section $keyword
        puts $output $line
        if {$keyword eq "END"} { puts $output ""; set section "" }
      }
      continue
    }
    switch $section {
      NAME_MAP { if {[llength $words] == 2} { dict set names {*}$words } }
      PORTS    { if {[llength $words] >= 2} { dict set ports [lindex $words 0] [lindex $words 1] } }
      CONN {
        lappend conn [lindex $words 1]
        if {[lindex $words 0] eq "*P" && $driver ne $port} {
          puts $output "*I $driver [expr {$direction eq "I" ? "O" : "I"}]"
        } else {
          puts $output [join [lreplace $words 1 1 [port_node [lindex $words 1] $id $port $driver $names]]]
        }
      }
      CAP {
        # a coupling capacitance keeps only its node on this net
        set nodes [lrange $words 1 end-1]
        set first [lindex $nodes 0]
        if {[llength $nodes] == 2 && !($first eq $port || [string match "$id:*" $first] || $first in $conn)} {
          set nodes [lrange $nodes 1 1]
        }
        puts $output "[lindex $words 0] [port_node [lindex $nodes 0] $id $port $driver $names] [lindex $words end]"
      }
      RES {
        lassign $words index from to value
        puts $output "$index [port_node $from $id $port $driver $names] [port_node $to $id $port $driver $names] $value"
      }
    }
  }
  close $input
  close $output
}

proc port_node {node id port driver names} {
  if {$node eq $port} { return $driver }
  if {[string match "$id:*" $node]} { return $port:[lindex [split $node :] end] }
  lassign [split $node :] instance pin
  if {[dict exists $names $instance]} { set instance [dict get $names $instance] }
  return u_txlin/$instance:$pin
}

# ----------------------------------------------------------------------------
# Port slacks of the test top, one mode and corner
# ----------------------------------------------------------------------------

if {$form eq "model" || $form eq "flat"} {
  set mode   [require_env CHECK_MODE]
  set corner [require_env CHECK_CORNER]
  set top    [require_env CHECK_TOP]

  foreach lib [require_env CHECK_LIBS] {
    read_liberty $lib
  }
  # The model's hold library holds the earliest clock to output delays
  if {$form eq "model"} {
    read_liberty -max [require_env CHECK_MODEL]
    read_liberty -min [regsub {\.lib$} [require_env CHECK_MODEL] {_hold.lib}]
  } else {
    read_verilog $view_dir/txlin.v
  }
  read_verilog $top/views_top.v
  link_design views_top
  # read_spef -path leaves the nets that cross the block's edge without
  # parasitics, because the top drives them. Their networks are therefore
  # read again as top nets, driven by the top's registers and ports.
  if {$form eq "flat"} {
    read_spef -path u_txlin $view_dir/txlin_$corner.spef
    set port_spef $work_dir/ports_${mode}_$corner.spef
    write_port_spef $view_dir/txlin_$corner.spef $port_spef
    read_spef $port_spef
  }
  read_sdc $top/views_top_$mode.sdc

  # Each register of the top sits on one port of the block: the worst path
  # from the launch register goes into the port, the worst path to the
  # capture register comes out of it.
  set channel [open $work_dir/${form}_${mode}_$corner.tsv w]
  foreach cell [get_cells *_reg] {
    set name [get_full_name $cell]
    set port [regsub {_reg$} [regsub {_(\d+)_reg$} $name {[\1]}] {}]
    if {[get_property [get_pins u_txlin/$port] direction] eq "input"} {
      set where [list -from [get_pins $name/CLK]]
    } else {
      set where [list -to [get_pins $name/D]]
    }
    set slacks {}
    foreach min_max {max min} {
      set worst INF
      foreach path [find_timing_paths {*}$where -path_delay $min_max -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "INF" || $slack < $worst} { set worst $slack }
      }
      lappend slacks $worst
    }
    puts $channel [join [list $port {*}$slacks] \t]
  }
  close $channel

  if {$form eq "flat"} {
    set channel [open $work_dir/netlist_pins.txt w]
    foreach pin [get_pins u_txlin/*] {
      puts $channel [regsub {^u_txlin/} [get_full_name $pin] {}]
    }
    close $channel
  }
  puts "check_views: $form $mode $corner written"
  exit 0
}

# ----------------------------------------------------------------------------
# Comparison of the model's slacks with flat timing
# ----------------------------------------------------------------------------

set worst 0.0
set failures {}
foreach pair [require_env CHECK_PAIRS] {
  lassign [split $pair :] mode corner
  foreach form {model flat} {
    set path $work_dir/${form}_${mode}_$corner.tsv
    if {![file exists $path]} {
      puts "ERROR: $path is missing, its session failed"
      puts "CHECK views_port_delta_ps: FAIL none $limit_ps"
      exit 1
    }
    foreach row [read_table $path] {
      dict set slack $form [lindex $row 0] [lrange $row 1 2]
    }
  }

  set pair_worst 0.0
  set compared 0
  dict for {port flat} [dict get $slack flat] {
    if {![dict exists $slack model $port]} {
      lappend failures "$mode $corner $port: no register in the model's top"
      continue
    }
    foreach check {setup hold} flat_value $flat model_value [dict get $slack model $port] {
      set timed [expr {[finite $flat_value] + [finite $model_value]}]
      if {$timed == 0} continue
      if {$timed == 1} {
        lappend failures "$mode $corner $port $check: timed in one form only (model $model_value, flat $flat_value)"
        continue
      }
      incr compared
      set delta [expr {abs($model_value - $flat_value)}]
      set pair_worst [expr {max($pair_worst, $delta)}]
      if {$delta > $limit_ps} {
        lappend failures [format "%s %s %s %s: model %.2f, flat %.2f ps" $mode $corner $port $check $model_value $flat_value]
      }
    }
  }
  if {$compared == 0} {
    lappend failures "$mode $corner: no port timed"
  }
  set worst [expr {max($worst, $pair_worst)}]
  puts [format "figure views_%s_%s_delta_ps %.2f %.1f %s" $mode $corner $pair_worst $limit_ps \
          [expr {$pair_worst <= $limit_ps ? "pass" : "fail"}]]
  puts "  $mode $corner: $compared port checks compared"
}

# Every signal pin of the abstract must be a port of the netlist, and the
# supply pins must be the M9 straps.
set lef_pins {}
set channel [open $view_dir/txlin.lef]
set pin ""
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { dict set lef_pins $pin layers {} }
  if {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} { dict set lef_pins $pin use $use }
  if {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} { dict lappend lef_pins $pin layers $layer }
  if {$pin ne "" && [regexp "^\\s*END\\s+$pin\\s*$" $line]} { set pin "" }
}
close $channel
set netlist_pins {}
foreach line [split [read [set channel [open $work_dir/netlist_pins.txt]]] \n] {
  if {$line ne ""} { dict set netlist_pins [string map {\\ {}} $line] 1 }
}
close $channel
foreach {supply use} {VDD POWER VSS GROUND} {
  if {![dict exists $lef_pins $supply] || [dict get $lef_pins $supply use] ne $use
      || [lsort -unique [dict get $lef_pins $supply layers]] ne "M9"} {
    lappend failures "LEF: no $use pin $supply on M9"
  }
}
set signal_pins 0
dict for {pin fields} $lef_pins {
  if {[dict get $fields use] ne "SIGNAL"} continue
  incr signal_pins
  if {![dict exists $netlist_pins $pin]} { lappend failures "LEF pin $pin is not a port of the netlist" }
}
foreach pin [dict keys $netlist_pins] {
  if {![dict exists $lef_pins $pin]} { lappend failures "netlist port $pin has no pin in the LEF" }
}
puts "  LEF: $signal_pins signal pins, [dict size $netlist_pins] netlist ports"

foreach failure $failures {
  puts "  FAIL $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "CHECK views_port_delta_ps: %s %.2f %.1f" $verdict $worst $limit_ps]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
