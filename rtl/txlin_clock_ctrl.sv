// ============================================================================
// txlin_clock_ctrl.sv   Scan clock muxes, core root gate and resets
// ============================================================================

module txlin_clock_ctrl (
  input  logic clk_core,
  input  logic clk_mon,
  input  logic clk_ring,
  input  logic clk_shift,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic rst_core_n,
  input  logic rst_mon_n,
  input  logic rst_ring_n,
  input  logic core_gate_enable,
  output logic core_clk,
  output logic core_clk_gated,
  output logic mon_clk,
  output logic ring_clk,
  output logic core_rst,
  output logic mon_rst,
  output logic ring_rst
);

  // Scan clock muxes
  txlin_clock_mux u_core_mux (
    .clk_func    (clk_core),
    .clk_test    (clk_shift),
    .select_test (scan_mode),
    .clk_out     (core_clk)
  );

  txlin_clock_mux u_mon_mux (
    .clk_func    (clk_mon),
    .clk_test    (clk_shift),
    .select_test (scan_mode),
    .clk_out     (mon_clk)
  );

  txlin_clock_mux u_ring_mux (
    .clk_func    (clk_ring),
    .clk_test    (clk_shift),
    .select_test (scan_mode),
    .clk_out     (ring_clk)
  );

  // Reset synchronizers
  txlin_reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .rst   (core_rst)
  );

  txlin_reset_sync u_mon_reset (
    .clk   (mon_clk),
    .rst_n (rst_mon_n),
    .rst   (mon_rst)
  );

  txlin_reset_sync u_ring_reset (
    .clk   (ring_clk),
    .rst_n (rst_ring_n),
    .rst   (ring_rst)
  );

  // Root gate of the sample datapaths. The enable is ORed with the reset so
  // that a synchronous reset reaches the registers behind a closed gate.
  logic root_enable;

  assign root_enable = core_gate_enable | core_rst;

  txlin_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk_gated)
  );

endmodule
