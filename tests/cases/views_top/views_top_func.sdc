# ============================================================================
# views_top_func.sdc    Test top of the hand-off views, functional mode
# ============================================================================

# Times in ps. The clocks and derates are those of the block's own
# functional SDC, so that both forms of the top see the same constraints.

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

