# ============================================================================
# refill.tcl            Filler in the gaps left by the patch
# ============================================================================

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/layout_settings.tcl

read_db [require_env IN_DB]

# The same filler list as the release's route stage
set fill_cells {}
foreach flavour {L SL R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix ECO1_FILL_ $fill_cells
global_connect
check_placement -verbose
write_db [require_env OUT_DB]
