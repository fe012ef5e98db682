// ============================================================================
// four_state_tb.sv      Four-state run of txlin from an unknown start
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CORE_PERIOD = 0.9035;
  localparam realtime MON_PERIOD  = 4.0;
  localparam realtime RING_PERIOD = 10.0;

  // Minimum reset lengths of the specification's reset table
  localparam realtime CORE_RESET_NS = 40.0;
  localparam realtime MON_RESET_NS  = 50.0;
  localparam realtime RING_RESET_NS = 50.0;

  localparam int IDLE_CYCLES    = 400;
  localparam int TRAFFIC_CYCLES = 4000;

  logic         clk_core = 1'b0;
  logic         clk_mon = 1'b0;
  logic         clk_ring = 1'b0;
  logic         clk_shift = 1'b0;
  logic         rst_core_n;
  logic         rst_mon_n;
  logic         rst_ring_n;
  logic [47:0]  sym_data;
  logic         sym_valid;
  logic         sym_idle;
  logic [191:0] dac_code;
  logic         dac_valid;
  logic [11:0]  mon_code;
  logic [9:0]   mon_temp;
  logic         mon_strobe;
  logic         adc_trigger;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  txlin dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    #0.113;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #0.271;
    forever #(MON_PERIOD / 2) clk_mon = ~clk_mon;
  end

  initial begin
    #1.379;
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // --------------------------------------------------------------------------
  // Unknown outputs
  // --------------------------------------------------------------------------

  bit judge_core;
  bit judge_ring;
  int unknown_samples;
  int valid_cycles;
  int triggers;
  int frame_bytes;

  task automatic unknown(string what);
    unknown_samples++;
    if (unknown_samples <= 20) $display("[%0t] unknown: %s", $realtime, what);
  endtask

  // Sampled mid-cycle and on every change
  always @(negedge clk_core) begin
    if (judge_core) begin
      if ($isunknown(dac_valid)) unknown("dac_valid");
      if ($isunknown(adc_trigger)) unknown("adc_trigger");
      if (dac_valid === 1'b1) valid_cycles++;
    end
  end

  always @(negedge clk_ring) begin
    if (judge_ring) begin
      if ($isunknown(ring_out_frame)) unknown("ring_out_frame");
      if (ring_out_frame !== 1'b1 && $isunknown(ring_out_data)) unknown("ring_out_data between frames");
      if (ring_out_frame === 1'b1) frame_bytes++;
    end
  end

  always @(dac_valid or adc_trigger) begin
    if (judge_core && $isunknown({dac_valid, adc_trigger})) unknown("core output changed to X or Z");
  end

  always @(ring_out_frame) begin
    if (judge_ring && $isunknown(ring_out_frame)) unknown("ring_out_frame changed to X or Z");
  end

  always @(posedge adc_trigger) begin
    triggers++;
  end

  // --------------------------------------------------------------------------
  // Lane mapper
  // --------------------------------------------------------------------------

  bit traffic;

  always @(posedge clk_core) begin
    sym_data  <= {$urandom, $urandom};
    sym_valid <= traffic;
    sym_idle  <= !traffic;
  end

  // --------------------------------------------------------------------------
  // Monitor ADC, one strobe for each trigger
  // --------------------------------------------------------------------------

  bit pending;
  int strobe_wait;

  always @(posedge adc_trigger) pending = 1'b1;

  always @(posedge clk_mon) begin
    mon_strobe <= 1'b0;
    if (pending) begin
      strobe_wait++;
      if (strobe_wait == 12) begin
        pending     = 1'b0;
        strobe_wait = 0;
        mon_strobe <= 1'b1;
        mon_code   <= $urandom % 4096;
        mon_temp   <= $urandom % 1024;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring manager
  // --------------------------------------------------------------------------

  task automatic ring_frame(input logic [7:0] head, input logic [7:0] address, input logic [15:0] data);
    logic [7:0] bytes [4];
    bytes = '{head, address, data[15:8], data[7:0]};
    for (int j = 0; j < 4; j++) begin
      @(posedge clk_ring);
      ring_in_frame <= 1'b1;
      ring_in_data  <= bytes[j];
    end
    @(posedge clk_ring);
    ring_in_frame <= 1'b0;
    ring_in_data  <= '0;
    repeat (4) @(posedge clk_ring);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
    mon_strobe    = 1'b0;
    mon_code      = '0;
    mon_temp      = '0;
    ring_in_frame = 1'b0;
    ring_in_data  = '0;
    traffic       = 1'b0;

    // Every reset together at its minimum length, lane idle
    rst_core_n = 1'b0;
    rst_mon_n  = 1'b0;
    rst_ring_n = 1'b0;
    fork
      begin
        #(CORE_RESET_NS);
        rst_core_n = 1'b1;
        judge_core = 1'b1;
      end
      begin
        #(MON_RESET_NS);
        rst_mon_n = 1'b1;
      end
      begin
        #(RING_RESET_NS);
        rst_ring_n = 1'b1;
        judge_ring = 1'b1;
      end
    join

    core_cycles(IDLE_CYCLES);

    // Traffic, a forwarded command and a read of STATUS
    traffic = 1'b1;
    ring_frame(8'h01, 8'h01, 16'h0000);
    ring_frame(8'h00, 8'h01, 16'h0000);
    core_cycles(TRAFFIC_CYCLES);

    // Each reset alone at its minimum length, in mid-traffic
    rst_core_n = 1'b0;
    #(CORE_RESET_NS);
    rst_core_n = 1'b1;
    core_cycles(2 * IDLE_CYCLES);
    rst_mon_n = 1'b0;
    #(MON_RESET_NS);
    rst_mon_n = 1'b1;
    core_cycles(2 * IDLE_CYCLES);
    rst_ring_n = 1'b0;
    #(RING_RESET_NS);
    rst_ring_n = 1'b1;
    ring_frame(8'h00, 8'h01, 16'h0000);
    core_cycles(TRAFFIC_CYCLES);

    // Idle again, with the root gate closed
    traffic = 1'b0;
    core_cycles(IDLE_CYCLES);

    $display("four_state unknown_samples=%0d valid_cycles=%0d triggers=%0d frame_bytes=%0d",
             unknown_samples, valid_cycles, triggers, frame_bytes);
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// Kit cells of the wrappers
// ----------------------------------------------------------------------------

// The gate's latch is open while CLK is low, so an enable that changes after
// a rising edge reaches GCLK only at the next one.
module ICGx2_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);
  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;
endmodule

module AO22x2_ASAP7_75t_SL (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module INVx2_ASAP7_75t_SL (
  output Y,
  input  A
);
  assign Y = ~A;
endmodule
