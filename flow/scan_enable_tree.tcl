# ============================================================================
# scan_enable_tree.tcl  Buffered scan enable tree by placement
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set SE_PORT            scan_en
set SE_LEAF_FANOUT     24
set SE_LEAF_SPAN       16.0       ;# um, longer side of a leaf cluster
set SE_BRANCH_FANOUT   8
set SE_BRANCH_LENGTH   80.0       ;# um, Manhattan, driver to its farthest load
set SE_LEAF_BUFFER     BUFx4_ASAP7_75t_L
set SE_BRANCH_BUFFER   BUFx8_ASAP7_75t_L
set SE_ROOT_BUFFER     BUFx12f_ASAP7_75t_L
set SE_INPUT_BUFFER    BUFx12f_ASAP7_75t_L
set SE_PREFIX          se_tree

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

proc se_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc se_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc se_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Buffers and end pins reached from a net through buffers alone
proc se_collect {net buffers_name sinks_name} {
  upvar $buffers_name buffers
  upvar $sinks_name sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[se_is_buffer $inst]} {
      lappend buffers $inst
      set out [se_output $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        se_collect [$out getNet] buffers sinks
      }
    } else {
      lappend sinks $iterm
    }
  }
}

proc se_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc se_centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc se_span {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  return [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
}

# ----------------------------------------------------------------------------
# Clustering
# ----------------------------------------------------------------------------

# Points are {x y payload}. Groups are split at a location, alternating x and
# y, until each holds at most max_count points within max_span (dbu). When the
# count binds, the first part takes a whole number of full groups, so that
# the groups come out full rather than halved.
proc se_bisect {points max_count max_span axis} {
  set count [llength $points]
  if {$count <= $max_count && [se_span $points] <= $max_span} {
    return [list $points]
  }
  set sorted [lsort -integer -index $axis $points]
  if {$count > $max_count} {
    set groups [expr {($count + $max_count - 1) / $max_count}]
    set first [expr {(($groups + 1) / 2) * $max_count}]
  } else {
    set first [expr {$count / 2}]
  }
  set next [expr {1 - $axis}]
  return [concat \
    [se_bisect [lrange $sorted 0 [expr {$first - 1}]] $max_count $max_span $next] \
    [se_bisect [lrange $sorted $first end] $max_count $max_span $next]]
}

# ----------------------------------------------------------------------------
# Tree editing
# ----------------------------------------------------------------------------

proc se_new_buffer {block master_name name location} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "build_scan_enable_tree: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {[lindex $location 0] - [$master getWidth] / 2}]
  set y [expr {[lindex $location 1] - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc se_new_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

# Repeaters on an L route, x first, so that no segment is longer than the
# branch length. Returns the pin that the driver's net should take.
proc se_repeat {block driver_location load_iterm max_length level_name serial_name} {
  upvar $serial_name serial
  set load_location [se_center [$load_iterm getInst]]
  set dx [expr {[lindex $load_location 0] - [lindex $driver_location 0]}]
  set dy [expr {[lindex $load_location 1] - [lindex $driver_location 1]}]
  set length [expr {abs($dx) + abs($dy)}]
  set pieces [expr {int(ceil(double($length) / $max_length))}]
  if {$pieces <= 1} {
    return $load_iterm
  }
  set target $load_iterm
  for {set step [expr {$pieces - 1}]} {$step >= 1} {incr step -1} {
    set along [expr {double($length) * $step / $pieces}]
    if {$along <= abs($dx)} {
      set x [expr {[lindex $driver_location 0] + ($dx < 0 ? -1 : 1) * $along}]
      set y [lindex $driver_location 1]
    } else {
      set x [lindex $load_location 0]
      set y [expr {[lindex $driver_location 1] + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
    }
    incr serial
    set name ${::SE_PREFIX}_${level_name}_repeat_$serial
    set inst [se_new_buffer $block $::SE_ROOT_BUFFER $name [list [expr {int($x)}] [expr {int($y)}]]]
    set net [se_new_net $block ${name}_net]
    [se_output $inst] connect $net
    $target connect $net
    lappend ::SE_TREE_LEVELS(${level_name}_repeat) [$inst getName]
    set target [se_input $inst]
  }
  return $target
}

# Builds one level: a buffer at the centroid of each group, driving it.
# Returns {x y input_iterm} points for the next level.
proc se_build_level {block groups master_name level_name} {
  set serial 0
  set points {}
  foreach group $groups {
    set location [se_centroid $group]
    incr serial
    set name ${::SE_PREFIX}_${level_name}_$serial
    set inst [se_new_buffer $block $master_name $name $location]
    set net [se_new_net $block ${name}_net]
    [se_output $inst] connect $net
    foreach point $group {
      [lindex $point 2] connect $net
    }
    lappend ::SE_TREE_LEVELS($level_name) $name
    lappend points [list {*}$location [se_input $inst]]
  }
  return $points
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Replaces the buffers between a port and its end pins by a tree built by
# location, and returns the tree's instance names. The port's own input
# buffer is kept when it is the port's one load and comes from buffer_ports
# (input*), and is made otherwise.
proc build_scan_enable_tree {block {port ""}} {
  if {$port eq ""} {
    set port $::SE_PORT
  }
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "build_scan_enable_tree: no net on port $port"
  }
  set port_net [$bterm getNet]
  set dbu [$block getDbUnitsPerMicron]
  array unset ::SE_TREE_LEVELS

  # Input buffer
  set input_buffer "NULL"
  set port_loads [$port_net getITerms]
  if {[llength $port_loads] == 1} {
    set only [[lindex $port_loads 0] getInst]
    if {[se_is_buffer $only] && [string match input* [$only getName]]} {
      set input_buffer $only
    }
  }

  # Old distribution
  set buffers {}
  set sinks {}
  if {$input_buffer ne "NULL"} {
    set start_net [[se_output $input_buffer] getNet]
  } else {
    set start_net $port_net
  }
  se_collect $start_net buffers sinks
  if {[llength $sinks] == 0} {
    error "build_scan_enable_tree: port $port reaches no end pin"
  }
  set points {}
  foreach iterm $sinks {
    lappend points [list {*}[se_center [$iterm getInst]] $iterm]
    $iterm disconnect
  }
  set removed [llength $buffers]
  foreach inst $buffers {
    set out_net [[se_output $inst] getNet]
    odb::dbInst_destroy $inst
    if {$out_net ne "NULL"} {
      odb::dbNet_destroy $out_net
    }
  }
  if {$input_buffer ne "NULL"} {
    [se_output $input_buffer] disconnect
    odb::dbNet_destroy $start_net
  }

  # Leaves
  set leaf_span [expr {int($::SE_LEAF_SPAN * $dbu)}]
  set groups [se_bisect $points $::SE_LEAF_FANOUT $leaf_span 0]
  set points [se_build_level $block $groups $::SE_LEAF_BUFFER leaf]

  # Upper levels
  set level 1
  while {[llength $points] > 1} {
    set groups [se_bisect $points $::SE_BRANCH_FANOUT [expr {1 << 40}] [expr {$level % 2}]]
    if {[llength $groups] == 1} {
      set points [se_build_level $block $groups $::SE_ROOT_BUFFER root]
    } else {
      set points [se_build_level $block $groups $::SE_BRANCH_BUFFER branch$level]
    }
    incr level
  }
  if {![info exists ::SE_TREE_LEVELS(root)]} {
    set points [se_build_level $block [list $points] $::SE_ROOT_BUFFER root]
  }
  set root_input [lindex $points 0 2]

  # Port side
  if {$input_buffer eq "NULL"} {
    set box [$bterm getBBox]
    set port_location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set input_buffer [se_new_buffer $block $::SE_INPUT_BUFFER ${::SE_PREFIX}_input $port_location]
    [se_input $input_buffer] connect $port_net
  }
  set input_net [se_new_net $block ${::SE_PREFIX}_input_net]
  [se_output $input_buffer] connect $input_net
  set ::SE_TREE_LEVELS(input) [$input_buffer getName]

  # Repeaters on long branches
  set max_length [expr {int($::SE_BRANCH_LENGTH * $dbu)}]
  set serial 0
  set target [se_repeat $block [se_center $input_buffer] $root_input $max_length trunk serial]
  $target connect $input_net
  foreach level_name [array names ::SE_TREE_LEVELS] {
    if {$level_name eq "leaf" || $level_name eq "input" || [string match *repeat* $level_name]} {
      continue
    }
    foreach name $::SE_TREE_LEVELS($level_name) {
      set inst [$block findInst $name]
      set net [[se_output $inst] getNet]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          [se_repeat $block [se_center $inst] $load $max_length $level_name serial] connect $net
        }
      }
    }
  }

  # Summary
  puts [format "scan enable tree on %s: %d end pins, %d old buffers removed" $port [llength $sinks] $removed]
  set kinds [dict create]
  foreach iterm $sinks {
    dict incr kinds "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  }
  dict for {kind count} $kinds {
    puts [format "  %-28s %5d end pins" $kind $count]
  }
  set names {}
  foreach level_name [lsort [array names ::SE_TREE_LEVELS]] {
    puts [format "  %-16s %5d buffers" $level_name [llength $::SE_TREE_LEVELS($level_name)]]
    lappend names {*}$::SE_TREE_LEVELS($level_name)
  }
  return $names
}

# ----------------------------------------------------------------------------
# Holding the tree during repair
# ----------------------------------------------------------------------------

# repair_design would otherwise split the tree's nets into wire buffers
# again. The port's net is held too, so that buffer_ports leaves it alone.
proc scan_enable_tree_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[string match ${::SE_PREFIX}_* [$net getName]]} {
      lappend nets [$net getName]
    }
  }
  lappend nets [[[$block findBTerm $::SE_PORT] getNet] getName]
  return $nets
}

proc hold_scan_enable_tree {block} {
  set_dont_touch [get_nets [scan_enable_tree_nets $block]]
  set_dont_touch [get_cells ${::SE_PREFIX}_*]
}

proc release_scan_enable_tree {block} {
  unset_dont_touch [get_nets [scan_enable_tree_nets $block]]
  unset_dont_touch [get_cells ${::SE_PREFIX}_*]
}
