// ============================================================================
// txlin_reset_sync.sv   Reset synchronizer, synchronous assertion and release
// ============================================================================

module txlin_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_meta_n;
  logic rst_out_n;

  // Scan flops of the kit have no asynchronous reset, so the reset port is
  // sampled like any other asynchronous input and applied synchronously.
  always_ff @(posedge clk) begin
    rst_meta_n <= rst_n;
    rst_out_n  <= rst_meta_n;
  end

  assign rst = ~rst_out_n;

endmodule
