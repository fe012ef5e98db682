// ============================================================================
// txlin_ring_node.sv    Management ring node and register file
// ============================================================================

module txlin_ring_node
  import txlin_pkg::*;
#(
  parameter int POST_TAPS = 1
) (
  input  logic                  clk,
  input  logic                  rst,

  // Ring
  input  logic [RING_W-1:0]     ring_in_data,
  input  logic                  ring_in_frame,
  output logic [RING_W-1:0]     ring_out_data,
  output logic                  ring_out_frame,

  // Configuration to the core
  output logic                  cfg_core_send,
  output logic [CFG_CORE_W-1:0] cfg_core_data,
  input  logic                  cfg_core_ready,
  input  logic                  cfg_core_done,

  // Settings to the engine
  output logic                  cfg_mon_send,
  output logic [CFG_MON_W-1:0]  cfg_mon_data,
  input  logic                  cfg_mon_ready,
  input  logic                  cfg_mon_done,

  // Status from the engine
  input  logic                  status_valid,
  input  logic [STATUS_W-1:0]   status_data,
  output logic                  status_accept
);

  localparam int LATENCY     = 4;
  localparam int REG_W       = 16;
  localparam int TEMP_ROWS   = 16;

  localparam logic [7:0] ADDR_CONTROL     = 8'h00;
  localparam logic [7:0] ADDR_STATUS      = 8'h01;
  localparam logic [7:0] ADDR_PRE_C0      = 8'h02;
  localparam logic [7:0] ADDR_PRE_C1      = 8'h03;
  localparam logic [7:0] ADDR_PRE_C2      = 8'h04;
  localparam logic [7:0] ADDR_POST_D0     = 8'h05;
  localparam logic [7:0] ADDR_POST_D1     = 8'h06;
  localparam logic [7:0] ADDR_POST_D2     = 8'h07;
  localparam logic [7:0] ADDR_STEP        = 8'h08;
  localparam logic [7:0] ADDR_INTERVAL    = 8'h09;
  localparam logic [7:0] ADDR_CAPTURE     = 8'h0A;
  localparam logic [7:0] ADDR_KNOT_SELECT = 8'h0C;
  localparam logic [7:0] ADDR_KNOT_BASE   = 8'h0D;
  localparam logic [7:0] ADDR_KNOT_SLOPE  = 8'h0E;
  localparam logic [3:0] ADDR_TEMP_TABLE  = 4'h1;

  localparam logic [COEF_W-1:0]     RESET_C0       = COEF_W'(256);
  localparam logic [COEF_W-1:0]     RESET_D0       = COEF_W'(256);
  localparam logic [2*STEP_W-1:0]   RESET_STEP     = {4'd11, 4'd5};
  localparam logic [INTERVAL_W-1:0] RESET_INTERVAL = INTERVAL_W'(128);

  // ==========================================================================
  // Forwarding line
  // ==========================================================================

  logic [RING_W-1:0] line_data  [LATENCY];
  logic [LATENCY-1:0] line_frame;

  // A frame already under way when the reset ends began in the reset, so it
  // is dropped until its frame flag falls.
  logic       dropping;
  logic [2:0] in_count;
  logic       forward;

  assign forward = ring_in_frame && !dropping;

  always_ff @(posedge clk) begin
    if (rst) begin
      dropping <= ring_in_frame;
    end else if (!ring_in_frame) begin
      dropping <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !ring_in_frame) begin
      in_count <= '0;
    end else if (in_count != 3'd4) begin
      in_count <= in_count + 3'd1;
    end
  end

  // Header decode when the fourth byte is at the input
  logic             act;
  logic [7:0]       header;
  logic             header_reply;
  logic             header_write;
  logic [2:0]       header_hops;
  logic             take;
  logic [7:0]       header_out;
  logic             reply_fill;

  assign act          = forward && (in_count == 3'd3);
  assign header       = line_data[2];
  assign header_reply = header[7];
  assign header_write = header[6];
  assign header_hops  = header[2:0];
  assign take         = act && !header_reply && (header_hops == 3'd0);

  always_comb begin
    if (!act || header_reply) begin
      header_out = header;
    end else if (header_hops != 3'd0) begin
      header_out = {header[7:3], header_hops - 3'd1};
    end else begin
      header_out = {1'b1, header[6:0]};
    end
  end

  // Read value of the register named by byte 1, after the write
  logic [REG_W-1:0] read_value;

  // The reply data replaces bytes 2 and 3 one cycle after the command is
  // taken, while byte 1 (the address) is in the third stage.
  always_ff @(posedge clk) begin
    if (rst) begin
      reply_fill <= 1'b0;
    end else begin
      reply_fill <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < LATENCY; i++) begin
        line_data[i] <= '0;
      end
      line_frame <= '0;
    end else begin
      line_data[0] <= forward ? ring_in_data : '0;
      line_data[1] <= reply_fill ? read_value[7:0] : line_data[0];
      line_data[2] <= reply_fill ? read_value[15:8] : line_data[1];
      line_data[3] <= header_out;
      line_frame   <= {line_frame[LATENCY-2:0], forward};
    end
  end

  assign ring_out_data  = line_data[LATENCY-1];
  assign ring_out_frame = line_frame[LATENCY-1];

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic              write_enable;
  logic [7:0]        write_address;
  logic [REG_W-1:0]  write_value;

  assign write_enable  = take && header_write;
  assign write_address = line_data[1];
  assign write_value   = {line_data[0], ring_in_data};

  logic                    adapt_enable;
  logic [COEF_W-1:0]       pre_c0;
  logic [COEF_W-1:0]       pre_c1;
  logic [COEF_W-1:0]       pre_c2;
  logic [COEF_W-1:0]       post_d0;
  logic [COEF_W-1:0]       post_d1;
  logic [COEF_W-1:0]       post_d2;
  logic [2*STEP_W-1:0]     step;
  logic [INTERVAL_W-1:0]   interval;
  logic [SAMPLE_SEL_W-1:0] capture;
  logic [SEG_SEL_W-1:0]    knot_select;
  logic [BIAS_W-1:0]       temp_table [TEMP_ROWS];

  always_ff @(posedge clk) begin
    if (rst) begin
      adapt_enable <= 1'b0;
      pre_c0       <= RESET_C0;
      pre_c1       <= '0;
      pre_c2       <= '0;
      post_d0      <= RESET_D0;
      step         <= RESET_STEP;
      interval     <= RESET_INTERVAL;
      capture      <= '0;
      knot_select  <= '0;
    end else if (write_enable) begin
      case (write_address)
        ADDR_CONTROL:     adapt_enable <= write_value[0];
        ADDR_PRE_C0:      pre_c0       <= write_value[COEF_W-1:0];
        ADDR_PRE_C1:      pre_c1       <= write_value[COEF_W-1:0];
        ADDR_PRE_C2:      pre_c2       <= write_value[COEF_W-1:0];
        ADDR_POST_D0:     post_d0      <= write_value[COEF_W-1:0];
        ADDR_STEP:        step         <= write_value[2*STEP_W-1:0];
        ADDR_INTERVAL:    interval     <= write_value;
        ADDR_CAPTURE:     capture      <= write_value[SAMPLE_SEL_W-1:0];
        ADDR_KNOT_SELECT: knot_select  <= write_value[SEG_SEL_W-1:0];
        default:          ;
      endcase
    end
  end

  // Post-filter taps beyond POST_TAPS have no register
  if (POST_TAPS >= 2) begin : g_post_d1
    always_ff @(posedge clk) begin
      if (rst) begin
        post_d1 <= '0;
      end else if (write_enable && write_address == ADDR_POST_D1) begin
        post_d1 <= write_value[COEF_W-1:0];
      end
    end
  end else begin : g_no_post_d1
    assign post_d1 = '0;
  end

  if (POST_TAPS >= 3) begin : g_post_d2
    always_ff @(posedge clk) begin
      if (rst) begin
        post_d2 <= '0;
      end else if (write_enable && write_address == ADDR_POST_D2) begin
        post_d2 <= write_value[COEF_W-1:0];
      end
    end
  end else begin : g_no_post_d2
    assign post_d2 = '0;
  end

  for (genvar row = 0; row < TEMP_ROWS; row++) begin : g_temp_row
    always_ff @(posedge clk) begin
      if (rst) begin
        temp_table[row] <= '0;
      end else if (write_enable && write_address == {ADDR_TEMP_TABLE, 4'(row)}) begin
        temp_table[row] <= write_value[BIAS_W-1:0];
      end
    end
  end

  // ==========================================================================
  // Status from the engine
  // ==========================================================================

  logic [TEMP_INDEX_W-1:0] temp_index;
  logic                    table_ready;
  logic [BLOCKS_W-1:0]     blocks;
  logic [BASE_W-1:0]       knot_base;
  logic [SLOPE_W-1:0]      knot_slope;

  assign status_accept = status_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      temp_index  <= '0;
      table_ready <= 1'b0;
      blocks      <= '0;
      knot_base   <= '0;
      knot_slope  <= '0;
    end else if (status_valid) begin
      {knot_slope, knot_base, blocks, table_ready, temp_index} <= status_data;
    end
  end

  // ==========================================================================
  // Register read-back
  // ==========================================================================

  logic [7:0] read_address;

  assign read_address = line_data[2];

  always_comb begin
    read_value = '0;
    if (read_address[7:4] == ADDR_TEMP_TABLE) begin
      read_value = REG_W'($signed(temp_table[read_address[3:0]]));
    end else begin
      case (read_address)
        ADDR_CONTROL:     read_value = REG_W'(adapt_enable);
        ADDR_STATUS:      read_value = {blocks, 3'b000, table_ready, temp_index};
        ADDR_PRE_C0:      read_value = REG_W'($signed(pre_c0));
        ADDR_PRE_C1:      read_value = REG_W'($signed(pre_c1));
        ADDR_PRE_C2:      read_value = REG_W'($signed(pre_c2));
        ADDR_POST_D0:     read_value = REG_W'($signed(post_d0));
        ADDR_POST_D1:     read_value = REG_W'($signed(post_d1));
        ADDR_POST_D2:     read_value = REG_W'($signed(post_d2));
        ADDR_STEP:        read_value = REG_W'(step);
        ADDR_INTERVAL:    read_value = interval;
        ADDR_CAPTURE:     read_value = REG_W'(capture);
        ADDR_KNOT_SELECT: read_value = REG_W'(knot_select);
        ADDR_KNOT_BASE:   read_value = REG_W'(knot_base);
        ADDR_KNOT_SLOPE:  read_value = REG_W'($signed(knot_slope));
        default:          read_value = '0;
      endcase
    end
  end

  // ==========================================================================
  // Configuration payloads, sent continuously
  // ==========================================================================

  logic [BIAS_W-1:0] bias;

  assign bias = temp_table[temp_index];

  assign cfg_core_send = cfg_core_ready;
  assign cfg_core_data = {capture, interval, bias, post_d2, post_d1, post_d0, pre_c2, pre_c1, pre_c0};

  assign cfg_mon_send  = cfg_mon_ready;
  assign cfg_mon_data  = {knot_select, step, adapt_enable};

  logic unused_inputs;

  assign unused_inputs = ^{cfg_core_done, cfg_mon_done};

endmodule
