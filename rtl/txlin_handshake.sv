// ============================================================================
// txlin_handshake.sv    Four-phase request and acknowledge crossing
// ============================================================================

module txlin_handshake #(
  parameter int WIDTH = 8
) (
  // sending domain
  input  logic             tx_clk,
  input  logic             tx_rst,
  input  logic             tx_send,
  input  logic [WIDTH-1:0] tx_data,
  output logic             tx_ready,
  output logic             tx_done,

  // receiving domain
  input  logic             rx_clk,
  input  logic             rx_rst,
  output logic             rx_valid,
  output logic [WIDTH-1:0] rx_data,
  input  logic             rx_accept
);

  logic             request;
  logic             acknowledge;
  logic [WIDTH-1:0] hold_data;
  logic             request_rx;
  logic             acknowledge_tx;
  logic             held;

  // --------------------------------------------------------------------------
  // Sender
  // --------------------------------------------------------------------------

  txlin_sync u_ack_sync (
    .clk (tx_clk),
    .d   (acknowledge),
    .q   (acknowledge_tx)
  );

  assign tx_ready = ~tx_rst & ~request & ~acknowledge_tx;
  assign tx_done  = request & acknowledge_tx;

  // The held word stays stable from request to acknowledge, so the receiver
  // samples it without synchronizers.
  always_ff @(posedge tx_clk) begin
    if (tx_ready && tx_send) begin
      hold_data <= tx_data;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      request <= 1'b0;
    end else if (tx_ready && tx_send) begin
      request <= 1'b1;
    end else if (acknowledge_tx) begin
      request <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Receiver
  // --------------------------------------------------------------------------

  txlin_sync u_req_sync (
    .clk (rx_clk),
    .d   (request),
    .q   (request_rx)
  );

  always_ff @(posedge rx_clk) begin
    if (request_rx && !acknowledge && !held) begin
      rx_data <= hold_data;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      held <= 1'b0;
    end else if (request_rx && !acknowledge && !held) begin
      held <= 1'b1;
    end else if (rx_accept) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      acknowledge <= 1'b0;
    end else if (held && rx_accept) begin
      acknowledge <= 1'b1;
    end else if (!request_rx) begin
      acknowledge <= 1'b0;
    end
  end

  assign rx_valid = held;

endmodule
