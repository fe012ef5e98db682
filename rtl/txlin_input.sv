// ============================================================================
// txlin_input.sv        Symbol port registers and valid pipeline
// ============================================================================

module txlin_input
  import txlin_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Lane mapper
  input  logic [SYMBOLS_W-1:0] sym_data,
  input  logic                 sym_valid,
  input  logic                 sym_idle,

  // Qualifiers
  input  logic                 cfg_loaded,
  input  logic                 table_ready_mon,

  // Symbols and history
  output logic [SYMBOLS_W-1:0] levels,
  output logic [2*LEVEL_W-1:0] levels_prev,
  output logic                 levels_prev_zero,

  // Valid pipeline and root gate
  output logic [CODE_EDGE:0]   stage_valid,
  output logic                 dac_valid,
  output logic                 gate_enable
);

  localparam int IDLE_RUN   = CODE_EDGE + 1;
  localparam int IDLE_RUN_W = $clog2(IDLE_RUN + 1);

  // --------------------------------------------------------------------------
  // Table ready from the monitor domain
  // --------------------------------------------------------------------------

  logic table_ready;

  txlin_sync u_table_ready_sync (
    .clk (clk),
    .d   (table_ready_mon),
    .q   (table_ready)
  );

  // --------------------------------------------------------------------------
  // E0 port registers
  // --------------------------------------------------------------------------

  // The symbol registers hold while the lane is idle, so that the
  // pre-filter logic of every sample stays still behind the closed gate.
  always_ff @(posedge clk) begin
    if (!sym_idle) begin
      levels <= sym_data;
    end
  end

  always_ff @(posedge clk) begin
    levels_prev <= levels[SYMBOLS_W-1 -: 2*LEVEL_W];
  end

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  logic [CODE_EDGE:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe[0]   <= sym_valid & ~sym_idle & cfg_loaded & table_ready;
      valid_pipe[CODE_EDGE:1] <= valid_pipe[CODE_EDGE-1:0];
    end
  end

  // The stage before the code register is given as the D input of
  // dac_valid, reset included, so that the code registers load 0 at the
  // first edge of a reset along with it.
  assign stage_valid      = {valid_pipe[CODE_EDGE], valid_pipe[CODE_EDGE-1] & ~rst, valid_pipe[CODE_EDGE-2:0]};
  assign levels_prev_zero = ~valid_pipe[1];
  assign dac_valid        = valid_pipe[CODE_EDGE];

  // --------------------------------------------------------------------------
  // Root gate enable
  // --------------------------------------------------------------------------

  // Count the idle inputs registered in a row, up to nine. The gate stays
  // open until the last symbol before idle has passed E8 and one more edge
  // has loaded invalid codes.
  logic [IDLE_RUN_W-1:0] idle_run;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_run <= '0;
    end else if (!sym_idle) begin
      idle_run <= '0;
    end else if (idle_run != IDLE_RUN_W'(IDLE_RUN)) begin
      idle_run <= idle_run + 1'b1;
    end
  end

  assign gate_enable = idle_run != IDLE_RUN_W'(IDLE_RUN);

endmodule
