# ============================================================================
# txlin_shift.sdc       Scan shift mode constraints
# ============================================================================

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: the three scan muxes pass clk_shift, every clock gate is open
# and every scan flop takes SI.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_shift -period 10000.0 [get_ports clk_shift]

set_clock_uncertainty -setup 300 [get_clocks clk_shift]
set_clock_uncertainty -hold   10 [get_clocks clk_shift]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The knot RAM has a typical view only, so it carries twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load  5 [all_outputs]
set_load 10 [get_ports {dac_code[*] dac_valid}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set shift_reference [at_mean_arrival clk_shift]

# Scan chains
set_input_delay  {*}$shift_reference -max 4000 [get_ports {scan_in[*]}]
set_input_delay  {*}$shift_reference -min    0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift_reference -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_reference -min    0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# Each reset port is asynchronous and feeds only the first stage of its
# domain's reset synchronizer, which clk_shift clocks in this mode. The input
# delay names the clock, and the bound in place of it keeps the wire short.
set_input_delay 0 -clock clk_shift [get_ports {rst_core_n rst_mon_n rst_ring_n}]
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_core_n rst_mon_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_mon_n rst_ring_n}]

# The functional ports carry no data while the chains shift, and the tester
# holds the inputs. They are bounded like asynchronous ports so that no path
# leaves them untimed.
set functional_inputs  [get_ports {sym_data[*] sym_valid sym_idle mon_code[*] mon_temp[*] mon_strobe ring_in_data[*] ring_in_frame}]
set functional_outputs [get_ports {dac_code[*] dac_valid adc_trigger ring_out_data[*] ring_out_frame}]
set_max_delay 900 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 900 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs
