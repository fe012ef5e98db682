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
read_platform_liberty LIBS_$corner
read_db $odb_in

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [require_env RCX_RULES]
write_spef $out_dir/txlin_$corner.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The mode's driving cells are replaced by ideal transitions, because
# write_timing_model would otherwise count the driver into every arc.
set ::clock_tree_built 1
read_sdc [require_env VIEW_SDC]
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]
write_timing_model -library_name txlin_${mode}_$corner -cell_name txlin $out_dir/txlin_${mode}_$corner.lib
write_sdc -no_timestamp $out_dir/txlin_$mode.sdc

# ----------------------------------------------------------------------------
# Abstract and netlist, once
# ----------------------------------------------------------------------------

if {$mode eq "func" && $corner eq "TYPICAL"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/txlin.lef
  write_verilog $out_dir/txlin.v
}
