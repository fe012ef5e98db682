# ============================================================================
# views_top_shift.sdc   Test top of the hand-off views, scan shift mode
# ============================================================================

# Times in ps. The clock and derates are those of the block's own shift
# SDC, so that both forms of the top see the same constraints.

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

