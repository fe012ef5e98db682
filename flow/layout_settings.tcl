# ============================================================================
# layout_settings.tcl   Floorplan, grid and placement settings
# ============================================================================

# Platform files, utilization, aspect and layers come from flow/config.mk
# through the environment. The settings here belong to the layout stages.

set LAYOUT_FLOW_DIR [file dirname [file normalize [info script]]]

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "ERROR: $name is not set; run the stage through make"
    exit 1
  }
  return $::env($name)
}

proc read_platform_lefs {} {
  read_lef [require_env TECH_LEF]
  foreach lef [require_env CELL_LEFS] {
    read_lef $lef
  }
  read_lef [require_env MACRO_LEF]
}

# The macro has a typical view only, so it is read at every corner.
proc read_platform_liberty {libs_variable} {
  foreach lib [require_env $libs_variable] {
    read_liberty $lib
  }
  read_liberty [require_env MACRO_LIB]
}

# The clock gates' GCLK arcs carry a when condition with which OpenSTA
# passes no edge through a gate whose SE is held at 1, which leaves every
# register behind a gate without a clock in shift mode. The gates are read
# from a copy of their Liberty file with the condition removed, as sign-off
# reads them. Sessions running side by side share the copies, so each is
# written whole first.
proc ungated_copy {lib folder} {
  set stream [open $lib r]
  set text [read $stream]
  close $stream
  set condition {when : "(ENA) + (!ENA * SE)";}
  if {[string first $condition $text] < 0} {
    return $lib
  }
  file mkdir $folder
  set copy $folder/[file tail $lib]
  set stream [open $copy.[pid] w]
  puts -nonewline $stream [string map [list $condition ""] $text]
  close $stream
  file rename -force $copy.[pid] $copy
  return $copy
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set MACRO_COUNT        24
set CORE_MARGIN        2.16
set CORE_STEP          2.16       ;# core height grid: 8 rows and 45 M4 tracks
set MACRO_HALO         2.0
set MIN_CHANNEL_ROW    14.0
set PLACE_SITE         asap7sc7p5t
set TAP_CELL           TAPCELL_ASAP7_75t_L
set TAP_DISTANCE       25
set PIN_LAYERS_WE      {M4 M6}
set PIN_LAYERS_SN      {M5 M7}
set PIN_DEPTH          0.24

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set RAIL_WIDTH         0.018
set M5_STRAP_WIDTH     0.12       ;# the kit's own grid width; 0.216 blocked M3 at every rail via
set M5_STRAP_PITCH     2.88
set M6_STRAP_WIDTH     0.288
set M6_STRAP_PITCH     2.7
set M7_STRAP_WIDTH     0.544
set M7_STRAP_PITCH     5.4
set M8_STRAP_WIDTH     2.0        ;# the layer's maximum width
set M8_STRAP_PITCH     6.0
set M9_STRAP_WIDTH     3.0
set M9_STRAP_PITCH     8.0
set RAM_M5_WIDTH       0.216
set RAM_M5_PITCH       1.44
set CUT_PITCH_M6_M7    0.078
set CUT_PITCH_M7_M8    0.078
set CUT_PITCH_M8_M9    0.114

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Cells are not padded. A one-site pad at a density of 0.62 gave 7% more
# global route wire and 18 ps less slack, with no overflow either way.
# At 0.70 the cells packed the middle of the core and left its west edge
# and the RAM channels empty, and detailed routing took 35 minutes for
# its first pass: 0.62 spreads them over the free area.
set CLOCK_LAYER_MIN    M4
set PLACE_DENSITY      0.62
set PLACE_PAD_SITES    0

# Global route capacity reduction by layer. A flat 0.25 left M2 and M3 at
# 37% and M7 at 2% use, and the detailed router's first pass ended with
# 22,857 violations, four fifths of them on M2, M3 and their vias.
set ROUTING_ADJUST     {M2 0.50 M3 0.40 M4 0.30 M5 0.25 M6 0.20 M7 0.20}

proc set_layer_adjustments {} {
  foreach {layer adjustment} $::ROUTING_ADJUST {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Repair after stitching uses LVT and SLVT only. RVT is read for the port
# driver of the specification, and scan, gate and latch cells come from the
# wrappers and the stitch alone.
set PLACE_DONT_USE     {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* SDF* DHL* DLL* *_R}

# ----------------------------------------------------------------------------
# Static IR estimate
# ----------------------------------------------------------------------------

set SUPPLY_VOLTAGE     0.7
set BUMP_PITCH         50.0
set BUMP_PAD           16.0
set FEED_SIZE          2.0
set MACRO_POWER_W      1.5e-3

# Sheet resistance in ohm a square and cut resistance in ohm
set IR_LAYER_OHMS      {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
                        V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# Activity of the sustained workload. Data nets toggle 0.155 times a core
# cycle on average, and the gated core clock runs in 92% of the cycles (both
# read from the sign-off activity of run R13).
set DATA_ACTIVITY      0.155
set CORE_ACTIVE_SHARE  0.92
set IR_LIMIT_PCT       3.0
set IR_MARGIN_PCT      0.2        ;# kept free for late ECOs

# ----------------------------------------------------------------------------
# Constraint coverage of a stage database
# ----------------------------------------------------------------------------

proc check_constraints {odb_file} {
  set ::env(CHECK_DB) $odb_file
  set ::env(SDC_FILE) [require_env FLOW_SDC]
  set ::env(REPORTS) [require_env REPORT_DIR]
  exec openroad -no_init -exit $::LAYOUT_FLOW_DIR/check_sdc.tcl >@ stdout 2>@ stderr
}
