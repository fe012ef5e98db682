# ============================================================================
# flat_top.tcl          Hold inside each lane, flat top against block
# ============================================================================

set script   [file normalize [info script]]
set case_dir [file dirname $script]
set repo_dir [file normalize $case_dir/../../..]
source $repo_dir/flow/layout_settings.tcl

proc fail {message} {
  puts stderr "ERROR: $message"
  exit 1
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "$path cannot be read"
  }
  return $path
}

proc read_table {path} {
  set rows {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {$line ne "" && ![string match #* $line]} { lappend rows [split $line \t] }
  }
  close $channel
  return $rows
}

set lanes      {u_lane0 u_lane1}
set path_count 2000
set stub_um    10.0
set stub_layer M5

# ----------------------------------------------------------------------------
# Port nets of the lanes as nets of the top
# ----------------------------------------------------------------------------

# read_spef -path leaves every net that crosses a lane's edge without
# parasitics, clock port nets included, because the top drives them. Each
# such top net is written here with the port networks of every lane on it:
# the lane's port node is joined to the top port or to the other lane
# directly, and to a clock buffer through a stub of top wire. Coupling to
# nets inside the lane is grounded, as read_spef does without coupling.
proc write_top_spef {block_spef top_spef stub_ohm stub_ff} {
  set names {}
  set ports {}
  set port_nets {}
  set header {}
  set section HEADER
  set net ""
  set input [open $block_spef]
  while {[gets $input line] >= 0} {
    if {[string index $line 0] eq "*" && [regexp {^\*(NAME_MAP|PORTS|D_NET|CONN|CAP|RES|END)\y} $line -> keyword]} {
      set words [regexp -all -inline {\S+} $line]
      switch $keyword {
        NAME_MAP - PORTS { set section $keyword }
        D_NET {
          set net [lindex $words 1]
          if {[dict exists $names $net]} { set net [dict get $names $net] }
          set section [expr {[dict exists $ports $net] ? "NET" : "SKIP"}]
          if {$section eq "NET"} {
            dict set port_nets $net [dict create id [lindex $words 1] conn {} cap {} res {}]
          }
        }
        END { set section SKIP }
        default { if {$section ne "SKIP"} { set section $keyword } }
      }
      continue
    }
    if {$section eq "SKIP"} continue
    set words [regexp -all -inline {\S+} $line]
    switch $section {
      HEADER {
        lappend header [regsub {^\*DESIGN .*} $line {*DESIGN "flat_top"}]
        regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> cap_scale cap_unit
        regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> res_scale res_unit
      }
      NAME_MAP { if {[llength $words] == 2} { dict set names {*}$words } }
      PORTS    { if {[llength $words] >= 2} { dict set ports [lindex $words 0] [lindex $words 1] } }
      CONN     { if {[llength $words] >= 3} { dict with port_nets $net { lappend conn [lrange $words 0 2] } } }
      CAP      { if {[llength $words] >= 3} { dict with port_nets $net { lappend cap [lrange $words 1 end] } } }
      RES      { if {[llength $words] == 4} { dict with port_nets $net { lappend res [lrange $words 1 end] } } }
    }
  }
  close $input
  if {[dict size $port_nets] == 0} { fail "no port net found in $block_spef" }
  if {![info exists cap_unit] || ![info exists res_unit]} { fail "no *C_UNIT or *R_UNIT in $block_spef" }

  # The stub in the file's own units
  set farads [dict create PF 1e-12 FF 1e-15 NF 1e-9]
  set ohms   [dict create OHM 1.0 KOHM 1e3]
  if {![dict exists $farads $cap_unit] || ![dict exists $ohms $res_unit]} {
    fail "units $cap_unit and $res_unit of $block_spef are not handled"
  }
  set stub_cap [expr {$stub_ff * 1e-15 / ($cap_scale * [dict get $farads $cap_unit])}]
  set stub_res [expr {$stub_ohm / ($res_scale * [dict get $ohms $res_unit])}]

  # Pieces of every top net, one for each lane pin on it
  set top_nets {}
  foreach lane $::lanes {
    dict for {port fields} $port_nets {
      set pin [get_pins -quiet $lane/$port]
      if {[llength $pin] != 1} { fail "$lane has no pin $port" }
      set ports_on_net [lsearch -all -inline -index 0 [dict get $fields conn] *P]
      if {[llength $ports_on_net] != 1} { fail "block net $port joins [llength $ports_on_net] ports" }
      set top_net [get_full_name [get_nets -of_objects $pin]]
      dict lappend top_nets $top_net [list $lane $port $fields]
    }
  }

  set output [open $top_spef w]
  puts $output [string trimright [join $header \n]]
  set stubs 0
  dict for {top_net pieces} $top_nets {
    set top_port [get_ports -quiet $top_net]
    set cell_pins {}
    foreach pin [get_pins -of_objects [get_nets $top_net]] {
      if {![$pin is_hierarchical]} { lappend cell_pins $pin }
    }
    if {[llength $cell_pins] > 1} { fail "$top_net has [llength $cell_pins] top cell pins" }

    set conn {}
    set caps {}
    set resistors {}
    set index 0
    set driver ""
    if {[llength $top_port] == 1} {
      set direction [expr {[get_property $top_port direction] eq "input" ? "I" : "O"}]
      lappend conn "*P $top_net $direction"
      set junction $top_net
    } elseif {[llength $cell_pins] == 1} {
      set cell [get_cells -of_objects [lindex $cell_pins 0]]
      set driver "[get_full_name $cell]:[get_property [lindex $cell_pins 0] lib_pin_name]"
      lappend conn "*I $driver O *D [get_property $cell ref_name]"
      lappend caps [list $driver [expr {$stub_cap / 2}]]
      set junction ""
    } else {
      set junction "$top_net:[incr index]"
    }

    foreach piece $pieces {
      lassign $piece lane port fields
      set id [dict get $fields id]
      set lane_junction $junction
      if {$lane_junction eq ""} {
        set lane_junction "$top_net:[incr index]"
        lappend resistors [list $driver $lane_junction $stub_res]
        lappend caps [list $lane_junction [expr {$stub_cap / 2}]]
        incr stubs
      }
      set renamed [dict create $port $lane_junction]
      foreach entry [dict get $fields conn] {
        lassign $entry kind node direction
        if {$kind ne "*I"} continue
        lassign [split $node :] instance pin_name
        if {[dict exists $names $instance]} { set instance [dict get $names $instance] }
        dict set renamed $node $lane/$instance:$pin_name
        lappend conn "*I $lane/$instance:$pin_name $direction"
      }

      # Internal nodes of the two lanes on one top net are numbered apart
      set nodes {}
      foreach entry [dict get $fields cap] {
        set node [lindex $entry 0]
        if {[llength $entry] == 3 && ![dict exists $renamed $node] && [string first "$id:" $node] != 0} {
          set node [lindex $entry 1]
        }
        lappend nodes $node
      }
      foreach entry [dict get $fields res] {
        lappend nodes {*}[lrange $entry 0 1]
      }
      foreach node $nodes {
        if {[dict exists $renamed $node]} continue
        if {[string first "$id:" $node] != 0} { fail "node $node is not on net $port" }
        dict set renamed $node "$top_net:[incr index]"
      }

      set position 0
      foreach entry [dict get $fields cap] {
        lappend caps [list [dict get $renamed [lindex $nodes $position]] [lindex $entry end]]
        incr position
      }
      foreach entry [dict get $fields res] {
        lassign $entry from to value
        lappend resistors [list [dict get $renamed $from] [dict get $renamed $to] $value]
      }
    }

    set total 0.0
    foreach entry $caps { set total [expr {$total + [lindex $entry 1]}] }
    puts $output "\n*D_NET $top_net [format %.6g $total]"
    puts $output "*CONN"
    puts $output [join $conn \n]
    puts $output "*CAP"
    set count 0
    foreach entry $caps { puts $output "[incr count] [join $entry]" }
    puts $output "*RES"
    set count 0
    foreach entry $resistors { puts $output "[incr count] [join $entry]" }
    puts $output "*END"
  }
  close $output
  return [list [dict size $top_nets] $stubs]
}

# Resistance (ohm) and capacitance (fF) of one um of a layer, from the
# kit's RC table, which is in kohm and fF per um
proc layer_rc {rc_setup layer} {
  set channel [open $rc_setup]
  set text [read $channel]
  close $channel
  if {![regexp "set_layer_rc\\s+-layer\\s+$layer\\s+-resistance\\s+(\\S+)\\s+-capacitance\\s+(\\S+)" $text -> resistance capacitance]} {
    fail "no RC of $layer in $rc_setup"
  }
  return [list [expr {$resistance * 1e3}] $capacitance]
}

# ----------------------------------------------------------------------------
# Worst internal hold paths
# ----------------------------------------------------------------------------

# Paths that start and end inside one lane: launched at a register, latch or
# RAM read clock of the lane, captured at a pin of the lane. Path ends are
# freed by the next timing query, so each is read out at once.
proc internal_hold {prefix} {
  set starts {}
  foreach pin [all_registers -clock_pins] {
    if {[string match $prefix* [get_full_name $pin]]} { lappend starts $pin }
  }
  foreach cell [get_cells -quiet ${prefix}* -filter "ref_name == [require_env MACRO_NAME]"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} { lappend starts $pin }
    }
  }
  if {[llength $starts] == 0} { fail "no register under '$prefix'" }

  set rows {}
  foreach end [find_timing_paths -path_delay min -from $starts -group_path_count $::path_count \
                 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {![string match $prefix* $endpoint] || [string first / $endpoint] < 0} continue
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    lappend rows [list [string range $endpoint [string length $prefix] end] \
                    [format %.3f [get_property $end slack]] \
                    [string range [get_full_name [get_property $end startpoint]] [string length $prefix] end] \
                    [$end check_role] \
                    [expr {$start_clock eq "NULL" ? "-" : [get_full_name $start_clock]}] \
                    [expr {$end_clock eq "NULL" ? "-" : [get_full_name $end_clock]}] \
                    [format %.3f [sta::time_sta_ui [$end data_arrival_time]]] \
                    [format %.3f [sta::time_sta_ui [$end data_required_time]]] \
                    [format %.3f [sta::time_sta_ui [$end clk_skew]]]]
  }
  return [lsort -real -index 1 $rows]
}

# Slew at each clock pin and at the first cells behind it, max over edges
proc clock_pin_slews {prefix driver_pattern} {
  set rows {}
  foreach clock_port {clk_core clk_mon clk_ring clk_shift} {
    set pin_slew {}
    foreach pin [get_pins -quiet [format $driver_pattern $clock_port]] {
      lappend pin_slew [get_property $pin slew_max]
    }
    foreach port [get_ports -quiet [format $driver_pattern $clock_port]] {
      lappend pin_slew [get_property $port slew_max]
    }
    set load_slew {}
    foreach pin [get_pins -quiet -of_objects [get_nets $prefix$clock_port]] {
      if {![$pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend load_slew [get_property $pin slew_max]
      }
    }
    lappend rows [list $clock_port [join $pin_slew ,] [join $load_slew ,]]
  }
  return $rows
}

# Drivers without parasitics, by name
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {[regexp {^ (\S+)$} $line -> name]} { lappend drivers $name }
  }
  return $drivers
}

# ----------------------------------------------------------------------------
# One session: one form and mode at FF
# ----------------------------------------------------------------------------

if {[info exists ::env(FLAT_TOP_FORM)]} {
  set form    [require_env FLAT_TOP_FORM]
  set mode    [require_env FLAT_TOP_MODE]
  set work    [require_env FLAT_TOP_WORK]
  set netlist [require_env FLAT_TOP_NETLIST]
  set spef    [require_env FLAT_TOP_SPEF]
  set start   [clock seconds]
  suppress_msg 1212

  # One corner only: with several loaded, OpenSTA mixes their latencies.
  foreach lib [require_env FLAT_TOP_LIBS] {
    read_liberty $lib
  }
  read_verilog $netlist

  if {$form eq "flat"} {
    read_verilog $case_dir/flat_top.v
    link_design flat_top
    read_sdc $case_dir/flat_top_$mode.sdc
    if {$spef ne "none"} {
      foreach lane $lanes {
        read_spef -path $lane $spef
      }
      lassign [layer_rc [require_env RC_SETUP] $stub_layer] ohm_per_um ff_per_um
      set stub_ohm [expr {$ohm_per_um * $stub_um}]
      set stub_ff  [expr {$ff_per_um * $stub_um}]
      set top_spef $work/flat_top_$mode.spef
      lassign [write_top_spef $spef $top_spef $stub_ohm $stub_ff] top_net_count stub_count
      read_spef $top_spef
    }
    set scopes {}
    foreach lane $lanes { lappend scopes $lane $lane/ }
  } else {
    link_design txlin
    if {$spef ne "none"} { read_spef $spef }
    set ::clock_tree_built 1
    read_sdc [require_env FLAT_TOP_BLOCK_SDC]
    set_propagated_clock [all_clocks]
    # Port loads set by the SDC after the parasitics were read are timed
    # wrongly until the parasitics are loaded again.
    if {$spef ne "none"} { read_spef $spef }
    set scopes {block ""}
  }
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  set_cmd_units -time ps -capacitance fF

  set report $work/${form}_$mode.rpt
  set channel [open $report w]
  puts $channel "form $form, mode $mode, netlist $netlist, parasitics $spef"
  if {$form eq "flat" && $spef ne "none"} {
    puts $channel "top SPEF: $top_net_count nets, $stub_count clock stubs of $stub_um um $stub_layer ([format %.1f $stub_ohm] ohm, [format %.2f $stub_ff] fF)"
  }
  close $channel

  set channel [open $work/${form}_$mode.tsv w]
  foreach {scope prefix} $scopes {
    set rows [internal_hold $prefix]
    if {[llength $rows] == 0} { fail "$form $mode $scope: no hold path inside" }
    foreach row $rows {
      puts $channel [join [list $scope {*}$row] \t]
    }

    # Worst path in full, with the clock trees
    lassign [lindex $rows 0] endpoint slack startpoint
    report_checks -path_delay min -from [get_pins $prefix$startpoint] -to [get_pins $prefix$endpoint] \
      -format full_clock_expanded -fields {slew cap input_pin} -digits 3 >> $report

    set slews [clock_pin_slews $prefix [expr {$form eq "flat" ? "[regsub {^u_} $scope {}]_%s_buffer/Y" : "%s"}]]
    set text [open $report a]
    puts $text "$scope: clock slew at the driver and at the first cells inside (ps)"
    foreach row $slews { puts $text "  [join $row {  }]" }
    close $text
  }
  close $channel

  # Drivers inside each scope that have no parasitics, for the driver to
  # compare between the forms
  set drivers [unannotated_drivers]
  set channel [open $work/${form}_$mode.annotation w]
  foreach {scope prefix} $scopes {
    set inside [lsearch -all -inline -glob $drivers $prefix*/*]
    puts $channel [join [list $scope [llength $inside]] \t]
  }
  close $channel
  set channel [open $report a]
  puts $channel "drivers without parasitics: [llength $drivers]"
  foreach name $drivers { puts $channel "  $name" }
  close $channel

  puts "flat_top: $form $mode done in [expr {[clock seconds] - $start}] s"
  exit 0
}

# ----------------------------------------------------------------------------
# Driver: inputs
# ----------------------------------------------------------------------------

set start   [clock seconds]
set work    [file normalize [require_env FLAT_TOP_WORK]]
set threads [expr {[info exists ::env(FLAT_TOP_THREADS)] ? $::env(FLAT_TOP_THREADS) : 4}]
set view_dir $repo_dir/build/txlin/views
set netlist [expr {[info exists ::env(FLAT_TOP_NETLIST)] ? $::env(FLAT_TOP_NETLIST) : "$view_dir/txlin.v"}]
set spef    [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : "$view_dir/txlin_FAST.spef"}]
file mkdir $work
foreach table {flat_top_hold.tsv flat_top_endpoints.tsv flat_top_sessions.tsv} {
  file delete $work/$table
}

# Liberty and platform files as the flow resolves them
set query "flat_top_settings:\n\t@echo \$(LIBS_FAST)\n\t@echo \$(MACRO_LIB)\n\t@echo \$(MACRO_NAME)\n\t@echo \$(RC_SETUP)\n"
if {[catch {exec make -s --no-print-directory -C $repo_dir -f flow/config.mk -f - flat_top_settings << $query} settings]} {
  fail "cannot resolve the flow settings: $settings"
}
lassign [split $settings \n] fast_libs macro_lib macro_name rc_setup
set inputs [concat $fast_libs [list $macro_lib $rc_setup $netlist] \
              [list $repo_dir/constraints/txlin_func.sdc $repo_dir/constraints/txlin_shift.sdc] \
              [list $case_dir/flat_top.v $case_dir/flat_top_func.sdc $case_dir/flat_top_shift.sdc]]
if {$spef ne "none"} { lappend inputs $spef }
foreach path $inputs {
  require_file $path
}

# read_spef -path joins the lane's path to the SPEF's names with /
if {$spef ne "none"} {
  set channel [open $spef]
  set divider ""
  while {[gets $channel line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $channel
  if {$divider ne "/"} { fail "$spef has the divider '$divider', not /" }
}

# The clock gates' Liberty condition stops every clock edge in shift mode,
# so both forms read the sequential libraries without it, as the views do.
set libs {}
foreach lib $fast_libs {
  if {[file extension $lib] ne ".gz"} {
    set copy [ungated_copy $lib $work/liberty]
    if {$copy eq $lib} { fail "no clock gate condition found in $lib" }
    set lib $copy
  }
  lappend libs $lib
}
lappend libs $macro_lib

# ----------------------------------------------------------------------------
# Driver: sessions
# ----------------------------------------------------------------------------

set ::env(FLAT_TOP_WORK)    $work
set ::env(FLAT_TOP_NETLIST) $netlist
set ::env(FLAT_TOP_SPEF)    $spef
set ::env(FLAT_TOP_LIBS)    $libs
set ::env(MACRO_NAME)       $macro_name
set ::env(RC_SETUP)         $rc_setup
set seconds {}
foreach mode {func shift} {
  foreach form {block flat} {
    file delete $work/${form}_$mode.tsv $work/${form}_$mode.annotation
    set ::env(FLAT_TOP_FORM) $form
    set ::env(FLAT_TOP_MODE) $mode
    set ::env(FLAT_TOP_BLOCK_SDC) $repo_dir/constraints/txlin_$mode.sdc
    set log $work/${form}_$mode.log
    set session_start [clock seconds]
    if {[catch {exec sta -no_init -no_splash -threads $threads -exit $script >& $log}]} {
      fail "session $form $mode failed, log in $log"
    }

    # A net or pin of a SPEF that the netlist lacks is only a warning
    set channel [open $log]
    set spef_warnings [regexp -all -line {^Warning .*\.spef line} [read $channel]]
    close $channel
    if {$spef_warnings > 0} {
      fail "session $form $mode: $spef_warnings warnings on the parasitics, log in $log"
    }
    dict set seconds $form,$mode [expr {[clock seconds] - $session_start}]
    puts "flat_top: $form $mode [dict get $seconds $form,$mode] s"
  }
}
unset ::env(FLAT_TOP_FORM)
set channel [open $work/flat_top_sessions.tsv w]
puts $channel [join {form mode seconds} \t]
dict for {key value} $seconds {
  puts $channel [join [list {*}[split $key ,] $value] \t]
}
close $channel

# ----------------------------------------------------------------------------
# Driver: table
# ----------------------------------------------------------------------------

# The endpoint table holds the ten worst endpoints of each lane and of the
# block alone, each with its own path and the slack of the same endpoint in
# the other form (for the block's rows, the worse lane).
set table [open $work/flat_top_hold.tsv w]
puts $table [join {mode copy flat_ps block_ps loss_ps flat_endpoint block_endpoint} \t]
set endpoints [open $work/flat_top_endpoints.tsv w]
puts $endpoints [join {mode scope rank endpoint flat_ps block_ps loss_ps startpoint check start_clock end_clock
                       arrival_ps required_ps skew_ps} \t]
foreach mode {func shift} {
  if {$spef ne "none"} {
    set block_count [lindex [read_table $work/block_$mode.annotation] 0 1]
    foreach row [read_table $work/flat_$mode.annotation] {
      lassign $row lane count
      if {$count != $block_count} {
        fail "$mode: $count drivers inside $lane have no parasitics, against $block_count in the block"
      }
    }
  }

  set scopes {}
  set slacks {}
  foreach form {block flat} {
    foreach row [read_table $work/${form}_$mode.tsv] {
      set scope [lindex $row 0]
      dict lappend scopes $scope [lrange $row 1 end]
      lassign $row - endpoint slack
      dict set slacks $scope $endpoint $slack
    }
  }
  foreach scope [concat block $lanes] {
    if {![dict exists $scopes $scope]} { fail "no hold path inside $scope in $mode mode" }
  }

  set block_worst [lindex [dict get $scopes block] 0]
  foreach lane $lanes {
    set worst [lindex [dict get $scopes $lane] 0]
    set loss [expr {[lindex $block_worst 1] - [lindex $worst 1]}]
    puts $table [join [list $mode $lane [lindex $worst 1] [lindex $block_worst 1] [format %.3f $loss] \
                         [lindex $worst 0] [lindex $block_worst 0]] \t]
  }

  foreach scope [concat $lanes block] {
    set rank 0
    set other_scopes [expr {$scope eq "block" ? $lanes : "block"}]
    foreach row [lrange [dict get $scopes $scope] 0 9] {
      lassign $row endpoint slack
      set others {}
      foreach other $other_scopes {
        if {[dict exists $slacks $other $endpoint]} { lappend others [dict get $slacks $other $endpoint] }
      }
      set other -
      if {[llength $others] > 0} { set other [tcl::mathfunc::min {*}$others] }
      if {$scope eq "block"} {
        set flat_slack $other
        set block_slack $slack
      } else {
        set flat_slack $slack
        set block_slack $other
      }
      set endpoint_loss -
      if {$other ne "-"} { set endpoint_loss [format %.3f [expr {$block_slack - $flat_slack}]] }
      puts $endpoints [join [list $mode $scope [incr rank] $endpoint $flat_slack $block_slack $endpoint_loss \
                               {*}[lrange $row 2 end]] \t]
    }
  }
}
close $table
close $endpoints

set channel [open $work/flat_top_hold.tsv]
puts [string trim [read $channel]]
close $channel
if {$spef eq "none"} {
  puts "flat_top: no parasitics read, so these figures test the script only"
}
puts "flat_top: [expr {[clock seconds] - $start}] s in all, tables in $work"
exit 0
