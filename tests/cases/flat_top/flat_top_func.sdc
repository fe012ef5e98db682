# ============================================================================
# flat_top_func.sdc     Two-lane test top, functional mode
# ============================================================================

# Times in ps, capacitances in fF. Clocks, uncertainties, derates, drivers,
# loads and the exceptions inside each lane are those of the block's own
# functional SDC.

set lanes {u_lane0 u_lane1}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 903.5   [get_ports clk_core]
create_clock -name clk_mon  -period 4000.0  [get_ports clk_mon]
create_clock -name clk_ring -period 10000.0 [get_ports clk_ring]

set_clock_uncertainty -setup  27 [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks clk_mon]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold   10 [get_clocks {clk_core clk_mon clk_ring}]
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
# check. The ring hop from lane 0 to lane 1 keeps its clk_ring relation.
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

# ----------------------------------------------------------------------------
# Crossings inside each lane
# ----------------------------------------------------------------------------

foreach lane $lanes {
  set_max_delay 900 -ignore_clock_latency -to [get_pins $lane/*.sync_meta*_reg/D]
  set_false_path -hold -to [get_pins $lane/*.sync_meta*_reg/D]

  set_max_delay 900 -ignore_clock_latency -from [get_cells $lane/u_hs_*.hold_data*_reg] -to [get_pins $lane/u_hs_*.rx_data*_reg/D]
  set_false_path -hold -from [get_cells $lane/u_hs_*.hold_data*_reg] -to [get_pins $lane/u_hs_*.rx_data*_reg/D]

  set_max_delay 900 -ignore_clock_latency -from [get_cells $lane/scan_lockup_*]
  set_false_path -hold -from [get_cells $lane/scan_lockup_*]
}
