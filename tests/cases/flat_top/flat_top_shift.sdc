# ============================================================================
# flat_top_shift.sdc    Two-lane test top, scan shift mode
# ============================================================================

# Times in ps, capacitances in fF. Clock, uncertainty, derates, drivers and
# loads are those of the block's own shift SDC.

set lanes {u_lane0 u_lane1}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_shift -period 10000.0 [get_ports clk_shift]

set_clock_uncertainty -setup 300 [get_clocks clk_shift]
set_clock_uncertainty -hold   10 [get_clocks clk_shift]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The clock ports get the block's BUFx2 driver too, so each lane buffer sees
# the input transition that the block assumes at its own clock pins.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load  5 [all_outputs]
set_load 10 [get_ports {lane*_dac_code[*] lane*_dac_valid}]

# ----------------------------------------------------------------------------
# Top ports
# ----------------------------------------------------------------------------

# Only paths inside each lane are compared, so the top's data, reset and
# scan ports are bounded like the block's asynchronous ports, with no hold
# check. The ring hop between the lanes carries no data in this mode and is
# bounded the same way.
set clock_ports [get_ports {clk_core clk_mon clk_ring clk_shift}]
set mode_ports  [get_ports {scan_mode scan_en}]
set top_inputs  {}
foreach port [all_inputs] {
  if {[lsearch -exact [concat $clock_ports $mode_ports] $port] < 0} {
    lappend top_inputs $port
  }
}
set_max_delay 900 -ignore_clock_latency -from $top_inputs
set_false_path -hold -from $top_inputs
set_max_delay 900 -ignore_clock_latency -to [all_outputs]
set_false_path -hold -to [all_outputs]

set ring_hop [get_pins {u_lane1/ring_in_data[*] u_lane1/ring_in_frame}]
set_max_delay 900 -ignore_clock_latency -through $ring_hop
set_false_path -hold -through $ring_hop
