# ============================================================================
# eco_extract.tcl       OpenRCX parasitics of a routed database
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/layout_settings.tcl

set odb_in      [require_env IN_DB]
set spef_prefix [require_env SPEF_PREFIX]
set_thread_count [require_env NUM_THREADS]

read_db $odb_in

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance, so each cut takes the
# platform's via value (setRC.tcl, in kohm there), as sign-off's
# extraction does.
set CUT_OHMS {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set tech [ord::get_db_tech]
foreach {layer ohms} $CUT_OHMS {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [require_env RCX_RULES]

# The rules file holds one model, so every corner reads the same SPEF, as
# at sign-off.
write_spef ${spef_prefix}_SS.spef
foreach corner {TT FF} {
  file copy -force ${spef_prefix}_SS.spef ${spef_prefix}_$corner.spef
}
