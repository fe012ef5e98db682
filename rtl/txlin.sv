// ============================================================================
// txlin.sv              Transmit linearizer of one PAM4 lane
// ============================================================================

module txlin
  import txlin_pkg::*;
#(
  parameter int POST_TAPS = 1
) (
  // West: lane mapper
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic [SYMBOLS_W-1:0]  sym_data,
  input  logic                  sym_valid,
  input  logic                  sym_idle,

  // East: serializer
  output logic [CODES_W-1:0]    dac_code,
  output logic                  dac_valid,

  // South: monitor ADC and test control
  input  logic                  clk_mon,
  input  logic                  rst_mon_n,
  input  logic [MON_CODE_W-1:0] mon_code,
  input  logic [MON_TEMP_W-1:0] mon_temp,
  input  logic                  mon_strobe,
  output logic                  adc_trigger,
  input  logic                  clk_shift,
  input  logic                  scan_en,
  input  logic                  scan_mode,

  // North: management ring
  input  logic                  clk_ring,
  input  logic                  rst_ring_n,
  input  logic [RING_W-1:0]     ring_in_data,
  input  logic                  ring_in_frame,
  output logic [RING_W-1:0]     ring_out_data,
  output logic                  ring_out_frame,

  // Scan chains, stitched after placement
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int WINDOW_W = LEVEL_W * (POST_TAPS + 2);
  localparam int RECORD_W = 1 + WINDOW_W + POS_W;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic core_clk;
  logic core_clk_gated;
  logic mon_clk;
  logic ring_clk;
  logic core_rst;
  logic mon_rst;
  logic ring_rst;
  logic core_gate_enable;

  txlin_clock_ctrl u_clock_ctrl (
    .clk_core         (clk_core),
    .clk_mon          (clk_mon),
    .clk_ring         (clk_ring),
    .clk_shift        (clk_shift),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .rst_core_n       (rst_core_n),
    .rst_mon_n        (rst_mon_n),
    .rst_ring_n       (rst_ring_n),
    .core_gate_enable (core_gate_enable),
    .core_clk         (core_clk),
    .core_clk_gated   (core_clk_gated),
    .mon_clk          (mon_clk),
    .ring_clk         (ring_clk),
    .core_rst         (core_rst),
    .mon_rst          (mon_rst),
    .ring_rst         (ring_rst)
  );

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  // ring to core: configuration, repeated
  logic                  cfg_core_send;
  logic [CFG_CORE_W-1:0] cfg_core_tx_data;
  logic                  cfg_core_ready;
  logic                  cfg_core_done;
  logic                  cfg_core_valid;
  logic [CFG_CORE_W-1:0] cfg_core_rx_data;
  logic                  cfg_core_accept;

  txlin_handshake #(.WIDTH(CFG_CORE_W)) u_hs_ring_core (
    .tx_clk    (ring_clk),
    .tx_rst    (ring_rst),
    .tx_send   (cfg_core_send),
    .tx_data   (cfg_core_tx_data),
    .tx_ready  (cfg_core_ready),
    .tx_done   (cfg_core_done),
    .rx_clk    (core_clk),
    .rx_rst    (core_rst),
    .rx_valid  (cfg_core_valid),
    .rx_data   (cfg_core_rx_data),
    .rx_accept (cfg_core_accept)
  );

  // ring to monitor: adaptation settings, repeated
  logic                 cfg_mon_send;
  logic [CFG_MON_W-1:0] cfg_mon_tx_data;
  logic                 cfg_mon_ready;
  logic                 cfg_mon_done;
  logic                 cfg_mon_valid;
  logic [CFG_MON_W-1:0] cfg_mon_rx_data;
  logic                 cfg_mon_accept;

  txlin_handshake #(.WIDTH(CFG_MON_W)) u_hs_ring_mon (
    .tx_clk    (ring_clk),
    .tx_rst    (ring_rst),
    .tx_send   (cfg_mon_send),
    .tx_data   (cfg_mon_tx_data),
    .tx_ready  (cfg_mon_ready),
    .tx_done   (cfg_mon_done),
    .rx_clk    (mon_clk),
    .rx_rst    (mon_rst),
    .rx_valid  (cfg_mon_valid),
    .rx_data   (cfg_mon_rx_data),
    .rx_accept (cfg_mon_accept)
  );

  // monitor to ring: status and knot readback, repeated
  logic                status_send;
  logic [STATUS_W-1:0] status_tx_data;
  logic                status_ready;
  logic                status_done;
  logic                status_valid;
  logic [STATUS_W-1:0] status_rx_data;
  logic                status_accept;

  txlin_handshake #(.WIDTH(STATUS_W)) u_hs_mon_ring (
    .tx_clk    (mon_clk),
    .tx_rst    (mon_rst),
    .tx_send   (status_send),
    .tx_data   (status_tx_data),
    .tx_ready  (status_ready),
    .tx_done   (status_done),
    .rx_clk    (ring_clk),
    .rx_rst    (ring_rst),
    .rx_valid  (status_valid),
    .rx_data   (status_rx_data),
    .rx_accept (status_accept)
  );

  // core to monitor: capture record, one outstanding
  logic                record_send;
  logic [RECORD_W-1:0] record_tx_data;
  logic                record_ready;
  logic                record_done;
  logic                record_valid;
  logic [RECORD_W-1:0] record_rx_data;
  logic                record_accept;

  txlin_handshake #(.WIDTH(RECORD_W)) u_hs_record (
    .tx_clk    (core_clk),
    .tx_rst    (core_rst),
    .tx_send   (record_send),
    .tx_data   (record_tx_data),
    .tx_ready  (record_ready),
    .tx_done   (record_done),
    .rx_clk    (mon_clk),
    .rx_rst    (mon_rst),
    .rx_valid  (record_valid),
    .rx_data   (record_rx_data),
    .rx_accept (record_accept)
  );

  // monitor to core: knot word ahead of its broadcast
  logic                   knot_send;
  logic [KNOT_XFER_W-1:0] knot_tx_data;
  logic                   knot_ready;
  logic                   knot_done;
  logic                   knot_valid;
  logic [KNOT_XFER_W-1:0] knot_rx_data;
  logic                   knot_accept;

  txlin_handshake #(.WIDTH(KNOT_XFER_W)) u_hs_knot (
    .tx_clk    (mon_clk),
    .tx_rst    (mon_rst),
    .tx_send   (knot_send),
    .tx_data   (knot_tx_data),
    .tx_ready  (knot_ready),
    .tx_done   (knot_done),
    .rx_clk    (core_clk),
    .rx_rst    (core_rst),
    .rx_valid  (knot_valid),
    .rx_data   (knot_rx_data),
    .rx_accept (knot_accept)
  );

  // --------------------------------------------------------------------------
  // Management ring node
  // --------------------------------------------------------------------------

  txlin_ring_node #(.POST_TAPS(POST_TAPS)) u_ring_node (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .cfg_core_send  (cfg_core_send),
    .cfg_core_data  (cfg_core_tx_data),
    .cfg_core_ready (cfg_core_ready),
    .cfg_core_done  (cfg_core_done),
    .cfg_mon_send   (cfg_mon_send),
    .cfg_mon_data   (cfg_mon_tx_data),
    .cfg_mon_ready  (cfg_mon_ready),
    .cfg_mon_done   (cfg_mon_done),
    .status_valid   (status_valid),
    .status_data    (status_rx_data),
    .status_accept  (status_accept)
  );

  // --------------------------------------------------------------------------
  // Core configuration copy and knot bypass (free branch)
  // --------------------------------------------------------------------------

  logic [PRE_TERMS_W-1:0]  pre_terms;
  logic [POST_COEF_W-1:0]  post_coef;
  logic [BIAS_W-1:0]       bias;
  logic [INTERVAL_W-1:0]   trigger_interval;
  logic [SAMPLE_SEL_W-1:0] capture_sample;
  logic                    cfg_loaded;

  txlin_core_config u_core_config (
    .clk              (core_clk),
    .rst              (core_rst),
    .cfg_valid        (cfg_core_valid),
    .cfg_data         (cfg_core_rx_data),
    .cfg_accept       (cfg_core_accept),
    .pre_terms        (pre_terms),
    .post_coef        (post_coef),
    .bias             (bias),
    .trigger_interval (trigger_interval),
    .capture_sample   (capture_sample),
    .cfg_loaded       (cfg_loaded)
  );

  logic              bypass_valid;
  logic [ADDR_W-1:0] bypass_addr;
  logic [WORD_W-1:0] bypass_data;

  txlin_knot_bypass u_knot_bypass (
    .clk          (core_clk),
    .rst          (core_rst),
    .knot_valid   (knot_valid),
    .knot_data    (knot_rx_data),
    .knot_accept  (knot_accept),
    .bypass_valid (bypass_valid),
    .bypass_addr  (bypass_addr),
    .bypass_data  (bypass_data)
  );

  // --------------------------------------------------------------------------
  // Input stage, valid pipeline and root gate enable (free branch)
  // --------------------------------------------------------------------------

  logic                 table_ready;
  logic [SYMBOLS_W-1:0] levels;
  logic [2*LEVEL_W-1:0] levels_prev;
  logic                 levels_prev_zero;
  logic [CODE_EDGE:0]   stage_valid;

  txlin_input u_input (
    .clk              (core_clk),
    .rst              (core_rst),
    .sym_data         (sym_data),
    .sym_valid        (sym_valid),
    .sym_idle         (sym_idle),
    .cfg_loaded       (cfg_loaded),
    .table_ready_mon  (table_ready),
    .levels           (levels),
    .levels_prev      (levels_prev),
    .levels_prev_zero (levels_prev_zero),
    .stage_valid      (stage_valid),
    .dac_valid        (dac_valid),
    .gate_enable      (core_gate_enable)
  );

  // --------------------------------------------------------------------------
  // Knot broadcast from the adaptation engine (monitor clock)
  // --------------------------------------------------------------------------

  logic              knot_wen;
  logic [ADDR_W-1:0] knot_waddr;
  logic [WORD_W-1:0] knot_wdata;

  txlin_engine #(.POST_TAPS(POST_TAPS)) u_engine (
    .clk           (mon_clk),
    .rst           (mon_rst),
    .scan_en       (scan_en),
    .mon_code      (mon_code),
    .mon_temp      (mon_temp),
    .mon_strobe    (mon_strobe),
    .record_valid  (record_valid),
    .record_data   (record_rx_data),
    .record_accept (record_accept),
    .cfg_valid     (cfg_mon_valid),
    .cfg_data      (cfg_mon_rx_data),
    .cfg_accept    (cfg_mon_accept),
    .status_send   (status_send),
    .status_data   (status_tx_data),
    .status_ready  (status_ready),
    .status_done   (status_done),
    .knot_send     (knot_send),
    .knot_data     (knot_tx_data),
    .knot_ready    (knot_ready),
    .knot_done     (knot_done),
    .knot_wen      (knot_wen),
    .knot_waddr    (knot_waddr),
    .knot_wdata    (knot_wdata),
    .table_ready   (table_ready)
  );

  // --------------------------------------------------------------------------
  // Sample datapaths (gated branch)
  // --------------------------------------------------------------------------

  logic [SAMPLES*SPLINE_W-1:0] splines;
  logic [SAMPLES*POS_W-1:0]    positions;
  logic [2*SPLINE_W-1:0]       splines_prev;
  logic [2*SPLINE_W-1:0]       splines_prev_held;

  // Spline values of samples 22 and 23 from the previous cycle, for the
  // post-filter of samples 0 and 1. A value from an invalid cycle counts as
  // mid-scale, so the first valid codes after idle have fixed history.
  always_ff @(posedge core_clk_gated) begin
    splines_prev_held <= splines[SAMPLES*SPLINE_W-1 -: 2*SPLINE_W];
  end

  assign splines_prev = stage_valid[CODE_EDGE-1] ? splines_prev_held : {2{SPLINE_W'(SPLINE_MID)}};

  // Levels with history: {L of cycle k, samples 23..0} above {22, 23 of k-1}
  logic [SYMBOLS_W+2*LEVEL_W-1:0] level_line;
  assign level_line = {levels, levels_prev};

  // Spline values in the same order: {s of cycle k} above {22, 23 of k-1}
  logic [SAMPLES*SPLINE_W+2*SPLINE_W-1:0] spline_line;
  assign spline_line = {splines, splines_prev};

  for (genvar i = 0; i < SAMPLES; i++) begin : g_sample
    logic [1:0] level_zero;

    assign level_zero[0] = (i < 1) && levels_prev_zero;
    assign level_zero[1] = (i < 2) && levels_prev_zero;

    txlin_sample #(.POST_TAPS(POST_TAPS)) u_sample (
      .clk          (core_clk_gated),
      .mon_clk      (mon_clk),
      .levels       (level_line[LEVEL_W*i +: 3*LEVEL_W]),
      .level_zero   (level_zero),
      .pre_terms    (pre_terms),
      .bias         (bias),
      .post_coef    (post_coef),
      .spline_pred  (spline_line[SPLINE_W*i +: 2*SPLINE_W]),
      .code_valid   (stage_valid[CODE_EDGE-1]),
      .spline       (splines[SPLINE_W*i +: SPLINE_W]),
      .position     (positions[POS_W*i +: POS_W]),
      .code         (dac_code[CODE_W*i +: CODE_W]),
      .knot_wen     (knot_wen),
      .knot_waddr   (knot_waddr),
      .knot_wdata   (knot_wdata),
      .bypass_valid (bypass_valid),
      .bypass_addr  (bypass_addr),
      .bypass_data  (bypass_data)
    );
  end

  // --------------------------------------------------------------------------
  // Capture and ADC trigger (free branch)
  // --------------------------------------------------------------------------

  txlin_capture #(.POST_TAPS(POST_TAPS)) u_capture (
    .clk              (core_clk),
    .rst              (core_rst),
    .trigger_interval (trigger_interval),
    .capture_sample   (capture_sample),
    .levels           (levels),
    .positions        (positions),
    .code_valid       (stage_valid[CODE_EDGE-1]),
    .record_send      (record_send),
    .record_data      (record_tx_data),
    .record_ready     (record_ready),
    .record_done      (record_done),
    .adc_trigger      (adc_trigger)
  );

  // --------------------------------------------------------------------------
  // Scan outputs, driven by the chains once they are stitched
  // --------------------------------------------------------------------------

  assign scan_out = '0;

endmodule
