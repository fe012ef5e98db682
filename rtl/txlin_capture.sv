// ============================================================================
// txlin_capture.sv      ADC trigger timer and capture record
// ============================================================================

module txlin_capture
  import txlin_pkg::*;
#(
  parameter int POST_TAPS = 1
) (
  input  logic                                clk,
  input  logic                                rst,

  // Settings
  input  logic [INTERVAL_W-1:0]               trigger_interval,
  input  logic [SAMPLE_SEL_W-1:0]             capture_sample,

  // Datapath taps
  input  logic [SYMBOLS_W-1:0]                levels,
  input  logic [SAMPLES*POS_W-1:0]            positions,
  input  logic                                code_valid,

  // Core to monitor handshake, sender side
  output logic                                record_send,
  output logic [LEVEL_W*(POST_TAPS+2)+POS_W:0] record_data,
  input  logic                                record_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                record_done,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                                adc_trigger
);

  localparam int WINDOW_LEVELS  = POST_TAPS + 2;
  localparam int WINDOW_W       = LEVEL_W * WINDOW_LEVELS;
  localparam int HISTORY_W      = LEVEL_W * (WINDOW_LEVELS - 1);
  localparam int HOLDOFF        = 2048;
  localparam int HOLDOFF_W      = $clog2(HOLDOFF) + 1;
  localparam int PULSE          = 8;
  localparam int INTERVAL_MIN   = 16;
  localparam int LAST_SAMPLE    = SAMPLES - 1;

  // Delays that bring the window selected at E0 and the position selected at
  // E2 to the cycle before E8, in which the record is sent
  localparam int WINDOW_DELAY   = CODE_EDGE - 1;
  localparam int POSITION_DELAY = CODE_EDGE - 3;

  // --------------------------------------------------------------------------
  // Sample select
  // --------------------------------------------------------------------------

  logic [SAMPLE_SEL_W-1:0] sample_index;

  always_ff @(posedge clk) begin
    if (capture_sample > SAMPLE_SEL_W'(LAST_SAMPLE)) begin
      sample_index <= SAMPLE_SEL_W'(LAST_SAMPLE);
    end else begin
      sample_index <= capture_sample;
    end
  end

  // --------------------------------------------------------------------------
  // Window and position, delayed to the code at E8
  // --------------------------------------------------------------------------

  // Own copy of the previous cycle's last symbols, which a window of the
  // first samples reaches back into
  logic [HISTORY_W-1:0]           history;
  logic [SYMBOLS_W+HISTORY_W-1:0] level_line;
  logic [WINDOW_W-1:0]            window_pipe [WINDOW_DELAY];
  logic [POS_W-1:0]               position_pipe [POSITION_DELAY];

  always_ff @(posedge clk) begin
    history <= levels[SYMBOLS_W-1 -: HISTORY_W];
  end

  assign level_line = {levels, history};

  always_ff @(posedge clk) begin
    window_pipe[0]   <= level_line[LEVEL_W*sample_index +: WINDOW_W];
    position_pipe[0] <= positions[POS_W*sample_index +: POS_W];
    for (int k = 1; k < WINDOW_DELAY; k++) begin
      window_pipe[k] <= window_pipe[k-1];
    end
    for (int k = 1; k < POSITION_DELAY; k++) begin
      position_pipe[k] <= position_pipe[k-1];
    end
  end

  assign record_data = {code_valid, window_pipe[WINDOW_DELAY-1], position_pipe[POSITION_DELAY-1]};

  // --------------------------------------------------------------------------
  // Start-up hold-off
  // --------------------------------------------------------------------------

  logic [HOLDOFF_W-1:0] holdoff_count;
  logic                 holdoff_done;

  assign holdoff_done = holdoff_count[HOLDOFF_W-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      holdoff_count <= '0;
    end else if (!holdoff_done) begin
      holdoff_count <= holdoff_count + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Trigger timer
  // --------------------------------------------------------------------------

  // elapsed is 1 in the cycle after a trigger rises and saturates at its
  // maximum, which is also its reset value so that the first trigger waits
  // for the hold-off alone.
  logic [INTERVAL_W-1:0] interval;
  logic [INTERVAL_W-1:0] elapsed;
  logic                  fire;

  always_ff @(posedge clk) begin
    if (trigger_interval < INTERVAL_W'(INTERVAL_MIN)) begin
      interval <= INTERVAL_W'(INTERVAL_MIN);
    end else begin
      interval <= trigger_interval;
    end
  end

  // record_ready is low from a send until the engine's acknowledge has
  // fallen again, so it also stands for the previous record's acknowledge.
  assign fire        = holdoff_done && record_ready && (elapsed >= interval);
  assign record_send = fire;

  always_ff @(posedge clk) begin
    if (rst) begin
      elapsed <= '1;
    end else if (fire) begin
      elapsed <= INTERVAL_W'(1);
    end else if (elapsed != '1) begin
      elapsed <= elapsed + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      adc_trigger <= 1'b0;
    end else if (fire) begin
      adc_trigger <= 1'b1;
    end else if (elapsed >= INTERVAL_W'(PULSE)) begin
      adc_trigger <= 1'b0;
    end
  end

endmodule
