# ============================================================================
# finish.tcl            Final database and DEF of the routed block
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/layout_settings.tcl

set odb_in  [require_env IN_DB]
set odb_out [require_env OUT_DB]
read_db $odb_in
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# A buffer and its output net given the same name by insert_buffer cannot
# both stand in a Verilog netlist, so such nets take a suffix.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "finish: $renamed nets renamed apart from instances"

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

check_placement -verbose
write_db $odb_out
write_def [file rootname $odb_out].def

# Layout picture of the routed block, drawn by the GUI without a display
set ::env(LAYOUT_PICTURE) [file dirname $odb_out]/txlin.png
gui::show "source $flow_dir/layout_picture.tcl" false
if {![file isfile $::env(LAYOUT_PICTURE)]} {
  puts "ERROR: no layout picture was written"
  exit 1
}
