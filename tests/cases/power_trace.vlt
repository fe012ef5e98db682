`verilator_config
// ============================================================================
// power_trace.vlt       Tracing of the power runs, design only
// ============================================================================

// Tracing the testbench's own variables stops Verilator 5.046 with an
// internal error in V3Localize. Tracing is cut by scope and not by file,
// because the flat netlist is inlined into the testbench and would lose its
// tracing with the testbench's file.
tracing_off -scope "txlin_tb" -levels 1
tracing_off -scope "txlin_tb.u_power_window"
