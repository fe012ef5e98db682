// ============================================================================
// txlin_knot_bypass.sv  Core copy of the knot word being broadcast
// ============================================================================

module txlin_knot_bypass
  import txlin_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // Monitor to core handshake, receiver side
  input  logic                   knot_valid,
  input  logic [KNOT_XFER_W-1:0] knot_data,
  output logic                   knot_accept,

  // Bypass copy for the samples
  output logic                   bypass_valid,
  output logic [ADDR_W-1:0]      bypass_addr,
  output logic [WORD_W-1:0]      bypass_data
);

  assign knot_accept = knot_valid;

  // --------------------------------------------------------------------------
  // Address and valid, compared at E3
  // --------------------------------------------------------------------------

  logic loaded;

  always_ff @(posedge clk) begin
    if (knot_valid) begin
      bypass_addr <= knot_data[ADDR_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_valid <= 1'b0;
      loaded       <= 1'b0;
    end else begin
      bypass_valid <= bypass_valid | knot_valid;
      loaded       <= knot_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Word, selected at E4
  // --------------------------------------------------------------------------

  // The word is loaded one edge after its address so that it meets a hit
  // registered at E3. It is taken straight from the handshake, whose
  // received word stays unchanged until the next transfer, many edges later.
  always_ff @(posedge clk) begin
    if (loaded) begin
      bypass_data <= knot_data[ADDR_W +: WORD_W];
    end
  end

endmodule
