// ============================================================================
// txlin_sample.sv       Datapath of one sample, pre-filter to DAC code
// ============================================================================

module txlin_sample
  import txlin_pkg::*;
#(
  parameter int POST_TAPS = 1
) (
  input  logic                   clk,
  input  logic                   mon_clk,

  // Symbols and configuration (free branch)
  input  logic [3*LEVEL_W-1:0]   levels,
  input  logic [1:0]             level_zero,
  input  logic [PRE_TERMS_W-1:0] pre_terms,
  input  logic [BIAS_W-1:0]      bias,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [POST_COEF_W-1:0] post_coef,
  input  logic [2*SPLINE_W-1:0]  spline_pred,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   code_valid,

  // Results
  output logic [SPLINE_W-1:0]    spline,
  output logic [POS_W-1:0]       position,
  output logic [CODE_W-1:0]      code,

  // Knot broadcast (monitor clock) and bypass copy (free branch)
  input  logic                   knot_wen,
  input  logic [ADDR_W-1:0]      knot_waddr,
  input  logic [WORD_W-1:0]      knot_wdata,
  input  logic                   bypass_valid,
  input  logic [ADDR_W-1:0]      bypass_addr,
  input  logic [WORD_W-1:0]      bypass_data
);

  localparam int TAP_TERMS_W = 4 * TERM_W;
  localparam int PRODUCT_W   = SPLINE_W + COEF_W;
  localparam int POST_SUM_W  = PRODUCT_W + $clog2(POST_TAPS);
  localparam int CODE_SHIFT  = 12;
  localparam int ROUND       = 1 << (CODE_SHIFT - 1);

  // --------------------------------------------------------------------------
  // E1: pre-filter
  // --------------------------------------------------------------------------

  logic [LEVEL_W-1:0]       tap_level [3];
  logic [2:0]               tap_zero;
  logic signed [TERM_W-1:0] term [3];
  logic signed [SUM_W-1:0]  pre_sum;

  assign tap_level[0] = levels[2*LEVEL_W +: LEVEL_W];
  assign tap_level[1] = levels[LEVEL_W +: LEVEL_W];
  assign tap_level[2] = levels[0 +: LEVEL_W];

  assign tap_zero = {level_zero, 1'b0};

  for (genvar t = 0; t < 3; t++) begin : g_term
    logic [TAP_TERMS_W-1:0] tap_terms;

    assign tap_terms = pre_terms[TAP_TERMS_W*t +: TAP_TERMS_W];
    assign term[t]   = tap_zero[t] ? '0 : tap_terms[TERM_W*tap_level[t] +: TERM_W];
  end

  always_ff @(posedge clk) begin
    pre_sum <= SUM_W'(term[0]) + SUM_W'(term[1]) + SUM_W'(term[2]);
  end

  // --------------------------------------------------------------------------
  // E2: bias and knot address
  // --------------------------------------------------------------------------

  // 2048 + b of a signed 12-bit b is b with its sign bit inverted, read as
  // unsigned. This keeps the stage to one carry chain ahead of the macro.
  logic [BIAS_W-1:0]     bias_offset;
  logic signed [SUM_W:0] biased;
  logic [POS_W-1:0]      position_next;

  assign bias_offset = {~bias[BIAS_W-1], bias[BIAS_W-2:0]};
  assign biased      = (SUM_W+1)'(pre_sum) + (SUM_W+1)'(signed'({1'b0, bias_offset}));

  always_comb begin
    if (biased[SUM_W]) begin
      position_next = '0;
    end else if (|biased[SUM_W-1:POS_W]) begin
      position_next = '1;
    end else begin
      position_next = biased[POS_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    position <= position_next;
  end

  // --------------------------------------------------------------------------
  // E3: knot read, half and fraction beside the macro
  // --------------------------------------------------------------------------

  logic [WORD_W-1:0]       read_word;
  logic [POS_W-ADDR_W-1:0] half_fraction;
  logic                    bypass_hit;

  txlin_knot_ram u_knot_ram (
    .read_clk     (clk),
    .read_addr    (position[POS_W-1 -: ADDR_W]),
    .read_data    (read_word),
    .write_clk    (mon_clk),
    .write_enable (knot_wen),
    .write_addr   (knot_waddr),
    .write_data   (knot_wdata)
  );

  always_ff @(posedge clk) begin
    half_fraction <= position[POS_W-ADDR_W-1:0];
    bypass_hit    <= bypass_valid && (position[POS_W-1 -: ADDR_W] == bypass_addr);
  end

  // --------------------------------------------------------------------------
  // E4: segment select
  // --------------------------------------------------------------------------

  logic [WORD_W-1:0]         word;
  logic [SEGMENT_W-1:0]      segment;
  logic [BASE_W-1:0]         base;
  logic signed [SLOPE_W-1:0] slope;
  logic [FRAC_W-1:0]         fraction;

  assign word    = bypass_hit ? bypass_data : read_word;
  assign segment = half_fraction[FRAC_W] ? word[WORD_W-1 -: SEGMENT_W] : word[SEGMENT_W-1:0];

  always_ff @(posedge clk) begin
    base     <= segment[SEGMENT_W-1 -: BASE_W];
    slope    <= segment[SLOPE_W-1:0];
    fraction <= half_fraction[FRAC_W-1:0];
  end

  // --------------------------------------------------------------------------
  // E5: interpolation product
  // --------------------------------------------------------------------------

  logic signed [SLOPE_W+FRAC_W-1:0] slope_product;
  logic signed [SLOPE_W-1:0]        slope_step;
  logic [BASE_W-1:0]                base_held;

  assign slope_product = slope * signed'({1'b0, fraction});

  always_ff @(posedge clk) begin
    slope_step <= SLOPE_W'(slope_product >>> FRAC_W);
    base_held  <= base;
  end

  // --------------------------------------------------------------------------
  // E6: spline value
  // --------------------------------------------------------------------------

  logic signed [BASE_W+1:0] interpolated;

  assign interpolated = (BASE_W+2)'(signed'({1'b0, base_held})) + (BASE_W+2)'(slope_step);

  always_ff @(posedge clk) begin
    if (interpolated[BASE_W+1]) begin
      spline <= '0;
    end else if (interpolated[BASE_W]) begin
      spline <= '1;
    end else begin
      spline <= interpolated[SPLINE_W-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // E7: post-filter products
  // --------------------------------------------------------------------------

  logic [SPLINE_W-1:0]         tap_spline [3];
  logic signed [PRODUCT_W-1:0] product [POST_TAPS];

  assign tap_spline[0] = spline;
  assign tap_spline[1] = spline_pred[SPLINE_W +: SPLINE_W];
  assign tap_spline[2] = spline_pred[0 +: SPLINE_W];

  // Each sample holds its own copy of the coefficients, so that the fan-out
  // from the configuration copy to 24 samples has a cycle of its own and
  // stays out of the product path.
  for (genvar t = 0; t < POST_TAPS; t++) begin : g_product
    logic signed [COEF_W-1:0] coefficient;

    always_ff @(posedge clk) begin
      coefficient <= post_coef[COEF_W*t +: COEF_W];
    end

    always_ff @(posedge clk) begin
      product[t] <= coefficient * signed'({1'b0, tap_spline[t]});
    end
  end

  // --------------------------------------------------------------------------
  // E8: sum, rounding and DAC code
  // --------------------------------------------------------------------------

  // The rounding constant is added in the sum's own width. The largest
  // positive sum (511 x 4095 per tap) leaves room for it at every POST_TAPS.
  logic signed [POST_SUM_W-1:0] post_sum;
  logic signed [POST_SUM_W-1:0] rounded;
  logic [CODE_W-1:0]            code_next;

  always_comb begin
    post_sum = '0;
    for (int t = 0; t < POST_TAPS; t++) begin
      post_sum = post_sum + POST_SUM_W'(product[t]);
    end
  end

  assign rounded = post_sum + POST_SUM_W'(ROUND);

  always_comb begin
    if (rounded[POST_SUM_W-1]) begin
      code_next = '0;
    end else if (|rounded[POST_SUM_W-2:CODE_SHIFT+CODE_W]) begin
      code_next = '1;
    end else begin
      code_next = rounded[CODE_SHIFT +: CODE_W];
    end
  end

  always_ff @(posedge clk) begin
    code <= code_valid ? code_next : '0;
  end

endmodule
