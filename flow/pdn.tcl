# ============================================================================
# pdn.tcl               Power grid from the rails to the M9 pins
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/layout_settings.tcl

set odb_in  [require_env IN_DB]
set odb_out [require_env OUT_DB]
set reports [require_env REPORT_DIR]
set_thread_count [require_env NUM_THREADS]
file mkdir $reports

read_db $odb_in

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# VDD and VSS straps alternate at half the pitch on every layer, the first
# centred a quarter pitch from the core edge. floorplan.py keeps pins off the
# M5 to M7 straps by the same rule.
define_pdn_grid -name core -voltage_domains CORE -pins [lindex [require_env SUPPLY_LAYERS] end]

add_pdn_stripe -grid core -layer M1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $RAIL_WIDTH -followpins

add_pdn_stripe -grid core -layer M5 -width $M5_STRAP_WIDTH -pitch $M5_STRAP_PITCH \
  -spacing [expr {$M5_STRAP_PITCH / 2 - $M5_STRAP_WIDTH}] -offset [expr {$M5_STRAP_PITCH / 4}]
add_pdn_stripe -grid core -layer M6 -width $M6_STRAP_WIDTH -pitch $M6_STRAP_PITCH \
  -spacing [expr {$M6_STRAP_PITCH / 2 - $M6_STRAP_WIDTH}] -offset [expr {$M6_STRAP_PITCH / 4}]
add_pdn_stripe -grid core -layer M7 -width $M7_STRAP_WIDTH -pitch $M7_STRAP_PITCH \
  -spacing [expr {$M7_STRAP_PITCH / 2 - $M7_STRAP_WIDTH}] -offset [expr {$M7_STRAP_PITCH / 4}]
add_pdn_stripe -grid core -layer M8 -width $M8_STRAP_WIDTH -pitch $M8_STRAP_PITCH \
  -spacing [expr {$M8_STRAP_PITCH / 2 - $M8_STRAP_WIDTH}] -offset [expr {$M8_STRAP_PITCH / 4}]
add_pdn_stripe -grid core -layer M9 -width $M9_STRAP_WIDTH -pitch $M9_STRAP_PITCH \
  -spacing [expr {$M9_STRAP_PITCH / 2 - $M9_STRAP_WIDTH}] -offset [expr {$M9_STRAP_PITCH / 4}]

# Default via arrays above M6 break the spacing rules of the DRC deck.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $CUT_PITCH_M6_M7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $CUT_PITCH_M7_M8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $CUT_PITCH_M8_M9

# ----------------------------------------------------------------------------
# Knot RAMs
# ----------------------------------------------------------------------------

# Each RAM draws about 5 mW through its M4 stripes, and the core M5 straps
# over it were the largest share of the drop (run record R14). Over the
# RAMs, M5 straps of their own, wider and at half the pitch, take their
# place and land on the stripes.
define_pdn_grid -name ram -macro -cells [require_env MACRO_NAME] -voltage_domains CORE \
  -halo [lrepeat 4 $MACRO_HALO]
add_pdn_stripe -grid ram -layer M5 -width $RAM_M5_WIDTH -pitch $RAM_M5_PITCH \
  -spacing [expr {$RAM_M5_PITCH / 2 - $RAM_M5_WIDTH}] -offset [expr {$RAM_M5_PITCH / 4}]
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect

set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  puts "ERROR: [llength $floating] supply pins without a net, first [lindex $floating 0]"
  exit 1
}

check_power_grid -net VDD
check_power_grid -net VSS

# Every RAM must land two M5 straps of each net on each of its M4 stripes.
set block [ord::get_db_block]
set macro_vias {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != [require_env MACRO_NAME]} {
    continue
  }
  set bbox [$inst getBBox]
  foreach net {VDD VSS} {
    set stripes 0
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      incr stripes [llength [$mpin getGeometry]]
    }
    set count 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via == "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] == "M4"
            && [$box xMin] >= [$bbox xMin] && [$box xMax] <= [$bbox xMax]
            && [$box yMin] >= [$bbox yMin] && [$box yMax] <= [$bbox yMax]} {
          incr count
        }
      }
    }
    if {$count < 2 * $stripes} {
      puts "ERROR: [$inst getName] has $count M4 vias on $net for $stripes stripes"
      exit 1
    }
    lappend macro_vias $count
  }
}

set report [open $reports/2_pdn.rpt w]
puts $report "Power grid of txlin"
puts $report [format "  %-6s %-8s %-8s %s" layer width pitch "VDD to VSS"]
puts $report [format "  %-6s %-8s %-8s %s" M1/M2 $RAIL_WIDTH 0.54 "row rails"]
foreach {layer width pitch} [list M5 $M5_STRAP_WIDTH $M5_STRAP_PITCH "M5 RAM" $RAM_M5_WIDTH $RAM_M5_PITCH \
                                  M6 $M6_STRAP_WIDTH $M6_STRAP_PITCH M7 $M7_STRAP_WIDTH $M7_STRAP_PITCH \
                                  M8 $M8_STRAP_WIDTH $M8_STRAP_PITCH M9 $M9_STRAP_WIDTH $M9_STRAP_PITCH] {
  puts $report [format "  %-6s %-8s %-8s %s" $layer $width $pitch [expr {$pitch / 2.0}]]
}
foreach net {VDD VSS} {
  set shapes 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      incr shapes [llength [$pin getBoxes]]
    }
  }
  puts $report "  $net: $shapes pin shapes on [lindex [require_env SUPPLY_LAYERS] end], check_power_grid clean"
}
puts $report "  RAM M4 vias per net: [tcl::mathfunc::min {*}$macro_vias] to [tcl::mathfunc::max {*}$macro_vias]"
puts $report "  supply pins without a net: 0"
close $report

write_db $odb_out
check_constraints $odb_out
