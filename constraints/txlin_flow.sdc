# ============================================================================
# txlin_flow.sdc        Merged constraints for implementation
# ============================================================================

# Times in ps, capacitances in fF. scan_mode and scan_en have no case
# analysis here, so that both modes are timed and repaired at once.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core  -period 903.5   [get_ports clk_core]
create_clock -name clk_mon   -period 4000.0  [get_ports clk_mon]
create_clock -name clk_ring  -period 10000.0 [get_ports clk_ring]
create_clock -name clk_shift -period 10000.0 [get_ports clk_shift]

set_clock_uncertainty -setup  27 [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks clk_mon]
set_clock_uncertainty -setup 300 [get_clocks {clk_ring clk_shift}]
set_clock_uncertainty -hold   10 [get_clocks {clk_core clk_mon clk_ring clk_shift}]

# clk_shift and the functional clocks meet only behind the three scan muxes,
# whose select (scan_mode) lets exactly one of them through.
set_clock_groups -logically_exclusive -group {clk_shift} -group {clk_core clk_mon clk_ring}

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

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {sym_data[*] sym_valid sym_idle mon_code[*] mon_temp[*] mon_strobe ring_in_data[*] ring_in_frame scan_in[*]}]
set_load  5 [get_ports {adc_trigger ring_out_data[*] ring_out_frame scan_out[*]}]
set_load 10 [get_ports {dac_code[*] dac_valid}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# West: lane mapper
set core_reference [at_mean_arrival clk_core]
set_input_delay  {*}$core_reference -max 360 [get_ports {sym_data[*] sym_valid sym_idle}]
set_input_delay  {*}$core_reference -min   0 [get_ports {sym_data[*] sym_valid sym_idle}]

# East: serializer
set_output_delay {*}$core_reference -max 450 [get_ports {dac_code[*] dac_valid}]
set_output_delay {*}$core_reference -min   0 [get_ports {dac_code[*] dac_valid}]

# South: monitor ADC
set mon_reference [at_mean_arrival clk_mon]
set_input_delay  {*}$mon_reference -max 1800 [get_ports {mon_code[*] mon_temp[*] mon_strobe}]
set_input_delay  {*}$mon_reference -min    0 [get_ports {mon_code[*] mon_temp[*] mon_strobe}]
set_output_delay {*}$core_reference -max 400 [get_ports adc_trigger]
set_output_delay {*}$core_reference -min   0 [get_ports adc_trigger]

# North: management ring
set ring_reference [at_mean_arrival clk_ring]
set_input_delay  {*}$ring_reference -max 5000 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay  {*}$ring_reference -min    0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_reference -max 5000 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_reference -min    0 [get_ports {ring_out_data[*] ring_out_frame}]

# Scan chains
set shift_reference [at_mean_arrival clk_shift]
set_input_delay  {*}$shift_reference -max 4000 [get_ports {scan_in[*]}]
set_input_delay  {*}$shift_reference -min    0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift_reference -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_reference -min    0 [get_ports {scan_out[*]}]

# scan_en is static while shifting and is timed only so that its tree gets
# buffered. It reaches falling-edge flops, so it gets 2 ns and not the scan
# ports' 4 ns, which would leave that tree 1 ns.
set_input_delay  {*}$shift_reference -max 2000 [get_ports scan_en]
set_input_delay  {*}$shift_reference -min    0 [get_ports scan_en]

# scan_en changes only between shift and capture, with the clocks stopped,
# and each sign-off mode holds it constant. Its tree reaches the SE pins
# before the clock trees do, and hold repair would only pad a static net.
set_false_path -hold -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# Each reset port is asynchronous to its domain and feeds only the first stage
# of that domain's reset synchronizer. The input delay names its domain, and
# the bound in place of the clock keeps its wire short.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_mon  [get_ports rst_mon_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_core_n rst_mon_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_mon_n rst_ring_n}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Request and acknowledge of every handshake, and table ready into the core,
# enter the first stage of a two-stage synchronizer. Only the D pin and the
# functional clocks are bounded, so the shift paths keep their hold checks.
set_max_delay 900 -ignore_clock_latency -from [get_clocks {clk_core clk_mon clk_ring}] -to [get_pins {*.sync_meta*_reg/D}]
set_false_path -hold -from [get_clocks {clk_core clk_mon clk_ring}] -to [get_pins {*.sync_meta*_reg/D}]

# The held word of a handshake is stable from request to acknowledge, and the
# receiver loads it two synchronizer cycles after the request. The bound
# keeps the word's skew inside one core period. The path is named through the
# held word's output so that the bound applies to the functional clocks only.
set_max_delay 900 -ignore_clock_latency -from [get_clocks {clk_core clk_mon clk_ring}] -through [get_pins {u_hs_*.hold_data*_reg/QN}] -to [get_pins {u_hs_*.rx_data*_reg/D}]
set_false_path -hold -from [get_clocks {clk_core clk_mon clk_ring}] -through [get_pins {u_hs_*.hold_data*_reg/QN}] -to [get_pins {u_hs_*.rx_data*_reg/D}]

# ----------------------------------------------------------------------------
# Scan chain crossings
# ----------------------------------------------------------------------------

# The lockup latches exist only once the chains are stitched after global
# placement, so this group is read from then on.
if {[llength [get_cells -quiet {scan_lockup_*}]] > 0} {
  # Where a chain passes between clocks, a lockup latch on the sending clock
  # feeds the SI pin of the next clock's flop. On the functional clocks that
  # path crosses clocks while scan_en is low and SI is ignored, so it gets the
  # crossing bound. On clk_shift it is timed as usual.
  set_max_delay 900 -ignore_clock_latency -from [get_clocks {clk_core clk_mon clk_ring}] -through [get_pins {scan_lockup_*/Q}]
  set_false_path -hold -from [get_clocks {clk_core clk_mon clk_ring}] -through [get_pins {scan_lockup_*/Q}]
}

# A branch lockup between the free and gated clk_core branches drives the SI
# pin of one flop and nothing else, and that flop takes SI only while
# scan_en is high, which is the shift mode on clk_shift. With scan_en left
# free here, clk_core paths through the latch are not real, so they are cut
# for clk_core alone. The func mode constraints time the same path with
# scan_en at 0.
if {[llength [get_cells -quiet {scan_branch_lockup_*}]] > 0} {
  set_false_path -from [get_clocks clk_core] -through [get_pins {scan_branch_lockup_*/Q}]
}
