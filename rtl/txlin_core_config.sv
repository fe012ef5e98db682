// ============================================================================
// txlin_core_config.sv  Core copy of the ring configuration
// ============================================================================

module txlin_core_config
  import txlin_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // Ring to core handshake, receiver side
  input  logic                    cfg_valid,
  input  logic [CFG_CORE_W-1:0]   cfg_data,
  output logic                    cfg_accept,

  // Configuration copy
  output logic [PRE_TERMS_W-1:0]  pre_terms,
  output logic [POST_COEF_W-1:0]  post_coef,
  output logic [BIAS_W-1:0]       bias,
  output logic [INTERVAL_W-1:0]   trigger_interval,
  output logic [SAMPLE_SEL_W-1:0] capture_sample,
  output logic                    cfg_loaded
);

  localparam int POST_LSB     = 3 * COEF_W;
  localparam int BIAS_LSB     = POST_LSB + POST_COEF_W;
  localparam int INTERVAL_LSB = BIAS_LSB + BIAS_W;
  localparam int SAMPLE_LSB   = INTERVAL_LSB + INTERVAL_W;

  localparam logic [INTERVAL_W-1:0]   INTERVAL_RESET = 128;
  localparam logic [SAMPLE_SEL_W-1:0] SAMPLE_RESET   = 0;

  assign cfg_accept = cfg_valid;

  // --------------------------------------------------------------------------
  // Pre-filter terms
  // --------------------------------------------------------------------------

  // Terms per tap, from level 0 upward: -3c, -c, +c, +3c
  logic [PRE_TERMS_W-1:0] pre_terms_next;

  for (genvar t = 0; t < 3; t++) begin : g_terms
    logic signed [TERM_W-1:0] single;
    logic signed [TERM_W-1:0] triple;

    assign single = TERM_W'(signed'(cfg_data[COEF_W*t +: COEF_W]));
    assign triple = single + (single <<< 1);

    assign pre_terms_next[4*TERM_W*t +: 4*TERM_W] = {triple, single, -single, -triple};
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      pre_terms <= pre_terms_next;
      post_coef <= cfg_data[POST_LSB +: POST_COEF_W];
      bias      <= cfg_data[BIAS_LSB +: BIAS_W];
    end
  end

  // The capture settings are reset to the register defaults because the
  // trigger logic runs before the first transfer arrives.
  always_ff @(posedge clk) begin
    if (rst) begin
      trigger_interval <= INTERVAL_RESET;
      capture_sample   <= SAMPLE_RESET;
    end else if (cfg_valid) begin
      trigger_interval <= cfg_data[INTERVAL_LSB +: INTERVAL_W];
      capture_sample   <= cfg_data[SAMPLE_LSB +: SAMPLE_SEL_W];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_loaded <= 1'b0;
    end else if (cfg_valid) begin
      cfg_loaded <= 1'b1;
    end
  end

endmodule
