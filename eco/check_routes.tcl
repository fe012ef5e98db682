# ============================================================================
# check_routes.tcl      The router's rule check over the patch's area
# ============================================================================
#
# Reads a database with every net as a regular net and runs the detailed
# router's own rule check (check_drc) over the box CHECK_BOX (DBU). The
# markers go to CHECK_OUT; route_rounds.py reads them.

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/layout_settings.tcl

read_db [require_env CHECK_DB]
set_thread_count [require_env CHECK_THREADS]
set box [require_env CHECK_BOX]
puts "check_routes: check_drc over $box"
drt::check_drc -box $box -output_file [require_env CHECK_OUT]
puts "check_routes: done"
