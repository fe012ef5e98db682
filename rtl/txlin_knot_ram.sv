// ============================================================================
// txlin_knot_ram.sv     Knot memory wrapper, one 32x46 two-port macro
// ============================================================================

module txlin_knot_ram
  import txlin_pkg::*;
(
  input  logic              read_clk,
  input  logic [ADDR_W-1:0] read_addr,
  output logic [WORD_W-1:0] read_data,
  input  logic              write_clk,
  input  logic              write_enable,
  input  logic [ADDR_W-1:0] write_addr,
  input  logic [WORD_W-1:0] write_data
);

  // Every sample reads every cycle and the engine always writes whole words,
  // so the read enable and the write mask are tied high.
  fakeregfile_32x46 u_macro (
    .rclk      (read_clk),
    .ren_in    (1'b1),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({WORD_W{1'b1}})
  );

endmodule
