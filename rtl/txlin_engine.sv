// ============================================================================
// txlin_engine.sv       Block-gradient adaptation engine and knot broadcast
// ============================================================================

module txlin_engine
  import txlin_pkg::*;
#(
  parameter  int POST_TAPS = 1,
  localparam int RECORD_W  = 1 + LEVEL_W * (POST_TAPS + 2) + POS_W
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Monitor ADC
  input  logic [MON_CODE_W-1:0]  mon_code,
  input  logic [MON_TEMP_W-1:0]  mon_temp,
  input  logic                   mon_strobe,

  // Capture record from the core
  input  logic                   record_valid,
  input  logic [RECORD_W-1:0]    record_data,
  output logic                   record_accept,

  // Settings from the ring
  input  logic                   cfg_valid,
  input  logic [CFG_MON_W-1:0]   cfg_data,
  output logic                   cfg_accept,

  // Status to the ring
  output logic                   status_send,
  output logic [STATUS_W-1:0]    status_data,
  input  logic                   status_ready,
  input  logic                   status_done,

  // Knot word to the core bypass
  output logic                   knot_send,
  output logic [KNOT_XFER_W-1:0] knot_data,
  input  logic                   knot_ready,
  input  logic                   knot_done,

  // Broadcast write port of the knot RAMs, falling edge
  output logic                   knot_wen,
  output logic [ADDR_W-1:0]      knot_waddr,
  output logic [WORD_W-1:0]      knot_wdata,

  output logic                   table_ready
);

  localparam int ERROR_W        = MON_CODE_W + 1;
  localparam int PRODUCT_W      = ERROR_W + FRAC_W;
  localparam int ERROR_SUM_W    = 18;
  localparam int SLOPE_SUM_W    = 24;
  localparam int BASE_DIFF_W    = ERROR_SUM_W + 1;
  localparam int SLOPE_DIFF_W   = SLOPE_SUM_W + 1;

  localparam int BLOCK_RECORDS  = 32;
  localparam int STROBE_TIMEOUT = 16;
  localparam int RECORD_TIMEOUT = 96;
  localparam int STROBE_HOLDOFF = 80;
  localparam int REWRITE_DELAY  = 4;

  localparam logic [STEP_W-1:0] RESET_STEP_BASE  = 4'd5;
  localparam logic [STEP_W-1:0] RESET_STEP_SLOPE = 4'd11;

  localparam logic [SLOPE_W-1:0] SLOPE_MAX = SLOPE_W'(1023);
  localparam logic [SLOPE_W-1:0] SLOPE_MIN = SLOPE_W'(-1024);

  // Identity curve: segment k has base 64k and slope 64
  function automatic logic [WORD_W-1:0] default_word(int word);
    logic [BASE_W-1:0] base_low;
    logic [BASE_W-1:0] base_high;
    base_low  = BASE_W'(128 * word);
    base_high = BASE_W'(128 * word + 64);
    return {base_high, SLOPE_W'(64), base_low, SLOPE_W'(64)};
  endfunction

  localparam logic [WORD_W-1:0] DEFAULT_COMMON = default_word(0);

  // ==========================================================================
  // Settings
  // ==========================================================================

  logic                 adapt_enable;
  logic [STEP_W-1:0]    step_base;
  logic [STEP_W-1:0]    step_slope;
  logic [SEG_SEL_W-1:0] knot_select;

  assign cfg_accept = cfg_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      adapt_enable <= 1'b0;
      step_base    <= RESET_STEP_BASE;
      step_slope   <= RESET_STEP_SLOPE;
      knot_select  <= '0;
    end else if (cfg_valid) begin
      {knot_select, step_slope, step_base, adapt_enable} <= cfg_data;
    end
  end

  // ==========================================================================
  // Strobe hold-off after reset
  // ==========================================================================

  logic [6:0] holdoff_count;
  logic       strobes_enabled;
  logic       strobe_take;

  assign strobes_enabled = holdoff_count == 7'(STROBE_HOLDOFF);
  assign strobe_take     = mon_strobe && strobes_enabled;

  always_ff @(posedge clk) begin
    if (rst) begin
      holdoff_count <= '0;
    end else if (!strobes_enabled) begin
      holdoff_count <= holdoff_count + 7'd1;
    end
  end

  // ==========================================================================
  // Record and strobe pairing
  // ==========================================================================

  typedef enum logic [2:0] {
    SEQ_START,
    SEQ_IDLE,
    SEQ_STEP,
    SEQ_SEND,
    SEQ_WAIT,
    SEQ_WRITE
  } sequence_t;

  sequence_t state;

  logic                    record_code_valid;
  logic [LEVEL_W-1:0]      record_level;
  logic [POS_W-1:0]        record_position;
  logic [SEG_SEL_W-1:0]    record_segment;
  logic [FRAC_W-1:0]       record_fraction;

  assign record_code_valid = record_data[RECORD_W-1];
  assign record_level      = record_data[RECORD_W-2 -: LEVEL_W];
  assign record_position   = record_data[POS_W-1:0];
  assign record_segment    = record_position[POS_W-1 -: SEG_SEL_W];
  assign record_fraction   = record_position[FRAC_W-1:0];

  // The 32nd record of a block stays in the handshake until its broadcast
  // is written, and must not be paired a second time meanwhile.
  logic                    record_used;
  logic                    record_available;
  logic                    record_waiting;
  logic                    record_timeout;
  logic [6:0]              record_age;

  logic                    strobe_held;
  logic [MON_CODE_W-1:0]   strobe_code;
  logic                    strobe_waiting;
  logic                    strobe_timeout;
  logic [3:0]              strobe_age;

  logic                    pair;
  logic                    record_accepted;
  logic                    block_complete;
  logic                    block_finish;

  logic [4:0]              record_count;
  logic [BLOCKS_W-1:0]     blocks;
  logic [TEMP_INDEX_W-1:0] temp_index;

  assign record_available = record_valid && !record_used;
  // A pair taken while the sequencer is busy, which can only be during the
  // rewrite after reset, updates the temperature alone and is acknowledged
  // at once, so the trigger interval holds through the rewrite.
  assign pair             = record_available && strobe_held;
  assign record_accepted  = record_code_valid && adapt_enable && (state == SEQ_IDLE);
  assign block_complete   = pair && record_accepted && (record_count == 5'(BLOCK_RECORDS - 1));

  assign record_waiting   = record_available && !strobe_held;
  assign record_timeout   = record_waiting && (record_age == 7'(RECORD_TIMEOUT - 1));
  assign strobe_waiting   = strobe_held && !record_available;
  assign strobe_timeout   = strobe_waiting && (strobe_age == 4'(STROBE_TIMEOUT - 1));

  assign record_accept    = (pair && !block_complete) || record_timeout || block_finish;

  // Strobe holding register
  always_ff @(posedge clk) begin
    if (strobe_take) begin
      strobe_code <= mon_code;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_held <= 1'b0;
    end else if (strobe_take) begin
      strobe_held <= 1'b1;
    end else if (pair || strobe_timeout) begin
      strobe_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || strobe_take || !strobe_waiting) begin
      strobe_age <= '0;
    end else begin
      strobe_age <= strobe_age + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      temp_index <= '0;
    end else if (strobe_take) begin
      temp_index <= mon_temp[MON_TEMP_W-1 -: TEMP_INDEX_W];
    end
  end

  // Record age and block position
  always_ff @(posedge clk) begin
    if (rst || !record_waiting) begin
      record_age <= '0;
    end else begin
      record_age <= record_age + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_used <= 1'b0;
    end else if (block_complete) begin
      record_used <= 1'b1;
    end else if (block_finish) begin
      record_used <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_count <= '0;
    end else if (pair && record_accepted) begin
      record_count <= record_count + 5'd1;
    end
  end

  // ==========================================================================
  // Step and broadcast sequence
  // ==========================================================================

  // The rewrite after reset is a step pass over cleared sums, which leaves
  // every word as reset and sends it through the same broadcast.
  logic [SEG_SEL_W-1:0] step_segment;
  logic                 stepping;
  logic                 last_write;

  assign stepping     = state == SEQ_STEP;
  assign last_write   = (state == SEQ_WRITE) && (step_segment == SEG_SEL_W'(SEGMENTS - 1));
  assign block_finish = last_write && table_ready;
  assign knot_send    = state == SEQ_SEND;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEQ_START;
    end else begin
      case (state)
        SEQ_START: begin
          if (holdoff_count == 7'(REWRITE_DELAY - 1)) begin
            state <= SEQ_STEP;
          end
        end
        SEQ_IDLE: begin
          if (block_complete) begin
            state <= SEQ_STEP;
          end
        end
        SEQ_STEP: begin
          if (step_segment[0]) begin
            state <= SEQ_SEND;
          end
        end
        SEQ_SEND: begin
          if (knot_ready) begin
            state <= SEQ_WAIT;
          end
        end
        SEQ_WAIT: begin
          if (knot_done) begin
            state <= SEQ_WRITE;
          end
        end
        SEQ_WRITE: begin
          if (last_write) begin
            state <= SEQ_IDLE;
          end else begin
            state <= SEQ_STEP;
          end
        end
        default: begin
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_segment <= '0;
    end else if ((stepping && !step_segment[0]) || state == SEQ_WRITE) begin
      step_segment <= step_segment + SEG_SEL_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_ready <= 1'b0;
    end else if (last_write) begin
      table_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      blocks <= '0;
    end else if (block_finish) begin
      blocks <= blocks + BLOCKS_W'(1);
    end
  end

  // ==========================================================================
  // Shared read path of the sums and the master copy
  // ==========================================================================

  logic [ERROR_SUM_W-1:0] error_sum  [SEGMENTS];
  logic [SLOPE_SUM_W-1:0] slope_sum  [SEGMENTS];
  logic [WORD_W-1:0]      master     [WORDS];

  logic [SEG_SEL_W-1:0]   read_segment;
  logic [ERROR_SUM_W-1:0] read_error_sum;
  logic [SLOPE_SUM_W-1:0] read_slope_sum;
  logic [WORD_W-1:0]      read_word;
  logic [SEGMENT_W-1:0]   read_knot;
  logic [BASE_W-1:0]      read_base;
  logic [SLOPE_W-1:0]     read_slope;

  always_comb begin
    if (stepping) begin
      read_segment = step_segment;
    end else if (pair) begin
      read_segment = record_segment;
    end else begin
      read_segment = knot_select;
    end
  end

  // One-hot selects and AND-OR trees map to fewer cells than the indexed
  // multiplexers, and the selects also decode the gate enables.
  logic [SEGMENTS-1:0] segment_select;
  logic [WORDS-1:0]    word_select;

  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      segment_select[k] = read_segment == SEG_SEL_W'(k);
    end
    for (int w = 0; w < WORDS; w++) begin
      word_select[w] = read_segment[SEG_SEL_W-1:1] == ADDR_W'(w);
    end
  end

  always_comb begin
    read_error_sum = '0;
    read_slope_sum = '0;
    for (int k = 0; k < SEGMENTS; k++) begin
      read_error_sum = read_error_sum | (error_sum[k] & {ERROR_SUM_W{segment_select[k]}});
      read_slope_sum = read_slope_sum | (slope_sum[k] & {SLOPE_SUM_W{segment_select[k]}});
    end
  end

  always_comb begin
    read_word = '0;
    for (int w = 0; w < WORDS; w++) begin
      read_word = read_word | (master[w] & {WORD_W{word_select[w]}});
    end
  end
  assign read_knot      = read_segment[0] ? read_word[WORD_W-1 -: SEGMENT_W] : read_word[SEGMENT_W-1:0];
  assign read_base      = read_knot[SEGMENT_W-1 -: BASE_W];
  assign read_slope     = read_knot[SLOPE_W-1:0];

  // Knot readback for the status
  logic [BASE_W-1:0]  knot_base;
  logic [SLOPE_W-1:0] knot_slope;

  always_ff @(posedge clk) begin
    if (rst) begin
      knot_base  <= '0;
      knot_slope <= '0;
    end else if (!stepping && !pair) begin
      knot_base  <= read_base;
      knot_slope <= read_slope;
    end
  end

  assign status_send = status_ready;
  assign status_data = {knot_slope, knot_base, blocks, table_ready, temp_index};

  // ==========================================================================
  // Error accumulation
  // ==========================================================================

  logic signed [ERROR_W-1:0]     error;
  logic signed [PRODUCT_W-1:0]   error_product;
  logic        [ERROR_SUM_W-1:0] error_sum_next;
  logic        [SLOPE_SUM_W-1:0] slope_sum_next;
  logic                          sums_write;

  // Ideal levels 512, 1536, 2560 and 3584 are L times 1024 plus 512
  assign error = $signed({1'b0, strobe_code}) - $signed({1'b0, record_level, 10'h200});

  assign error_product = PRODUCT_W'(error) * $signed(PRODUCT_W'({1'b0, record_fraction}));

  assign sums_write = (pair && record_accepted) || stepping;

  always_comb begin
    if (rst || stepping) begin
      error_sum_next = '0;
      slope_sum_next = '0;
    end else begin
      error_sum_next = read_error_sum + ERROR_SUM_W'(error);
      slope_sum_next = read_slope_sum + SLOPE_SUM_W'(error_product);
    end
  end

  // ==========================================================================
  // Step of one segment
  // ==========================================================================

  logic signed [ERROR_SUM_W-1:0]  error_shifted;
  logic signed [SLOPE_SUM_W-1:0]  slope_shifted;
  logic signed [BASE_DIFF_W-1:0]  base_diff;
  logic signed [SLOPE_DIFF_W-1:0] slope_diff;
  logic        [BASE_W-1:0]       base_new;
  logic        [SLOPE_W-1:0]      slope_new;
  logic        [WORD_W-1:0]       master_next;
  logic        [WORD_W-1:0]       master_bus;

  assign error_shifted = $signed(read_error_sum) >>> step_base;
  assign slope_shifted = $signed(read_slope_sum) >>> step_slope;

  assign base_diff  = $signed(BASE_DIFF_W'({1'b0, read_base})) - BASE_DIFF_W'(error_shifted);
  assign slope_diff = SLOPE_DIFF_W'($signed(read_slope)) - SLOPE_DIFF_W'(slope_shifted);

  always_comb begin
    if (base_diff < 0) begin
      base_new = '0;
    end else if (base_diff > BASE_DIFF_W'(4095)) begin
      base_new = '1;
    end else begin
      base_new = base_diff[BASE_W-1:0];
    end
  end

  always_comb begin
    if (slope_diff < SLOPE_DIFF_W'($signed(SLOPE_MIN))) begin
      slope_new = SLOPE_MIN;
    end else if (slope_diff > SLOPE_DIFF_W'($signed(SLOPE_MAX))) begin
      slope_new = SLOPE_MAX;
    end else begin
      slope_new = slope_diff[SLOPE_W-1:0];
    end
  end

  // The other half of the word is written back unchanged
  always_comb begin
    if (step_segment[0]) begin
      master_next = {base_new, slope_new, read_word[SEGMENT_W-1:0]};
    end else begin
      master_next = {read_word[WORD_W-1 -: SEGMENT_W], base_new, slope_new};
    end
  end

  // During reset every word loads the bits it shares with word 0 from the
  // bus, and only the bits that differ are forced per word.
  assign master_bus = rst ? DEFAULT_COMMON : master_next;

  // ==========================================================================
  // Gated sums and master copy
  // ==========================================================================

  for (genvar k = 0; k < SEGMENTS; k++) begin : g_segment
    logic sums_enable;
    logic sums_clk;

    assign sums_enable = rst || (sums_write && segment_select[k]);

    txlin_clock_gate u_sums_gate (
      .clk         (clk),
      .enable      (sums_enable),
      .test_enable (scan_en),
      .gated_clk   (sums_clk)
    );

    logic [ERROR_SUM_W-1:0] error_value;
    logic [SLOPE_SUM_W-1:0] slope_value;

    always_ff @(posedge sums_clk) begin
      error_value <= error_sum_next;
      slope_value <= slope_sum_next;
    end

    assign error_sum[k] = error_value;
    assign slope_sum[k] = slope_value;
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    localparam logic [WORD_W-1:0] RESET_BITS = default_word(w) & ~DEFAULT_COMMON;

    logic word_enable;
    logic word_clk;

    assign word_enable = rst || (stepping && word_select[w]);

    txlin_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [WORD_W-1:0] word_value;

    always_ff @(posedge word_clk) begin
      word_value <= master_bus | ({WORD_W{rst}} & RESET_BITS);
    end

    assign master[w] = word_value;
  end

  // ==========================================================================
  // Broadcast register
  // ==========================================================================

  // Launched on the falling edge to give the RAM write pins half a cycle of
  // hold margin. The word is loaded in the step cycle of its odd segment,
  // which makes the read path and the step arithmetic a half-cycle path.
  always_ff @(negedge clk) begin
    if (stepping && step_segment[0]) begin
      knot_waddr <= step_segment[SEG_SEL_W-1:1];
      knot_wdata <= master_next;
    end
  end

  always_ff @(negedge clk) begin
    if (rst) begin
      knot_wen <= 1'b0;
    end else begin
      knot_wen <= state == SEQ_WRITE;
    end
  end

  assign knot_data = {knot_wdata, knot_waddr};

  // ==========================================================================
  // Unused inputs
  // ==========================================================================

  logic unused_inputs;

  assign unused_inputs = ^{status_done, mon_temp[MON_TEMP_W-TEMP_INDEX_W-1:0], record_data[RECORD_W-2-LEVEL_W:POS_W]};

endmodule
