# ============================================================================
# floorplan.tcl         Netlist, scan swap and floorplan stage
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/layout_settings.tcl

set netlist [require_env IN_NETLIST]
set odb_out [require_env OUT_DB]
set reports [require_env REPORT_DIR]
set threads [require_env NUM_THREADS]
set work_dir [file dirname $odb_out]
file mkdir $work_dir $reports

# ----------------------------------------------------------------------------
# Platform and netlist
# ----------------------------------------------------------------------------

read_platform_lefs
read_platform_liberty LIBS_SLOW
read_verilog $netlist
link_design [require_env DESIGN_TOP]

set linked_odb $work_dir/1_0_linked.odb
write_db $linked_odb

# ----------------------------------------------------------------------------
# Scan flop swap
# ----------------------------------------------------------------------------

# The swap runs before sizing, because the core is sized from the area of
# the scan flops.
set scan_swap $flow_dir/scan_swap.py
set swapped_odb $work_dir/1_1_scan.odb
exec openroad -python -exit -threads $threads $scan_swap $linked_odb $swapped_odb >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Core, macros, pins and taps
# ----------------------------------------------------------------------------

set ::env(IN_DB) $swapped_odb
exec openroad -python -exit -threads $threads $flow_dir/floorplan.py >@ stdout 2>@ stderr

check_constraints $odb_out
