// ============================================================================
// flat_top.v            Two lanes at the DSP's pitch, timed flat
// ============================================================================

// Placement (R0, lane pitch 250 x 150 um): u_lane0 at (0, 0), u_lane1 at
// (250, 0). Every clock pin of a lane has a BUFx2 of its own beside it.

module flat_top (
  input          clk_core,
  input          clk_mon,
  input          clk_ring,
  input          clk_shift,
  input          scan_mode,
  input          scan_en,
  input          rst_core_n,
  input          rst_mon_n,
  input          rst_ring_n,

  // Lane 0
  input  [47:0]  lane0_sym_data,
  input          lane0_sym_valid,
  input          lane0_sym_idle,
  output [191:0] lane0_dac_code,
  output         lane0_dac_valid,
  input  [11:0]  lane0_mon_code,
  input  [9:0]   lane0_mon_temp,
  input          lane0_mon_strobe,
  output         lane0_adc_trigger,
  input  [15:0]  lane0_scan_in,
  output [15:0]  lane0_scan_out,

  // Lane 1
  input  [47:0]  lane1_sym_data,
  input          lane1_sym_valid,
  input          lane1_sym_idle,
  output [191:0] lane1_dac_code,
  output         lane1_dac_valid,
  input  [11:0]  lane1_mon_code,
  input  [9:0]   lane1_mon_temp,
  input          lane1_mon_strobe,
  output         lane1_adc_trigger,
  input  [15:0]  lane1_scan_in,
  output [15:0]  lane1_scan_out,

  // Management ring: manager to lane 0, lane 1 back to the manager
  input  [7:0]   ring_in_data,
  input          ring_in_frame,
  output [7:0]   ring_out_data,
  output         ring_out_frame
);

  wire       lane0_clk_core;
  wire       lane0_clk_mon;
  wire       lane0_clk_ring;
  wire       lane0_clk_shift;
  wire       lane1_clk_core;
  wire       lane1_clk_mon;
  wire       lane1_clk_ring;
  wire       lane1_clk_shift;
  wire [7:0] ring_hop_data;
  wire       ring_hop_frame;

  // Clock buffers
  BUFx2_ASAP7_75t_R lane0_clk_core_buffer  (.A(clk_core),  .Y(lane0_clk_core));
  BUFx2_ASAP7_75t_R lane0_clk_mon_buffer   (.A(clk_mon),   .Y(lane0_clk_mon));
  BUFx2_ASAP7_75t_R lane0_clk_ring_buffer  (.A(clk_ring),  .Y(lane0_clk_ring));
  BUFx2_ASAP7_75t_R lane0_clk_shift_buffer (.A(clk_shift), .Y(lane0_clk_shift));
  BUFx2_ASAP7_75t_R lane1_clk_core_buffer  (.A(clk_core),  .Y(lane1_clk_core));
  BUFx2_ASAP7_75t_R lane1_clk_mon_buffer   (.A(clk_mon),   .Y(lane1_clk_mon));
  BUFx2_ASAP7_75t_R lane1_clk_ring_buffer  (.A(clk_ring),  .Y(lane1_clk_ring));
  BUFx2_ASAP7_75t_R lane1_clk_shift_buffer (.A(clk_shift), .Y(lane1_clk_shift));

  // Lanes
  txlin u_lane0 (
    .clk_core       (lane0_clk_core),
    .rst_core_n     (rst_core_n),
    .sym_data       (lane0_sym_data),
    .sym_valid      (lane0_sym_valid),
    .sym_idle       (lane0_sym_idle),
    .dac_code       (lane0_dac_code),
    .dac_valid      (lane0_dac_valid),
    .clk_mon        (lane0_clk_mon),
    .rst_mon_n      (rst_mon_n),
    .mon_code       (lane0_mon_code),
    .mon_temp       (lane0_mon_temp),
    .mon_strobe     (lane0_mon_strobe),
    .adc_trigger    (lane0_adc_trigger),
    .clk_shift      (lane0_clk_shift),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .clk_ring       (lane0_clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_hop_data),
    .ring_out_frame (ring_hop_frame),
    .scan_in        (lane0_scan_in),
    .scan_out       (lane0_scan_out)
  );

  txlin u_lane1 (
    .clk_core       (lane1_clk_core),
    .rst_core_n     (rst_core_n),
    .sym_data       (lane1_sym_data),
    .sym_valid      (lane1_sym_valid),
    .sym_idle       (lane1_sym_idle),
    .dac_code       (lane1_dac_code),
    .dac_valid      (lane1_dac_valid),
    .clk_mon        (lane1_clk_mon),
    .rst_mon_n      (rst_mon_n),
    .mon_code       (lane1_mon_code),
    .mon_temp       (lane1_mon_temp),
    .mon_strobe     (lane1_mon_strobe),
    .adc_trigger    (lane1_adc_trigger),
    .clk_shift      (lane1_clk_shift),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .clk_ring       (lane1_clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_hop_data),
    .ring_in_frame  (ring_hop_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_in        (lane1_scan_in),
    .scan_out       (lane1_scan_out)
  );

endmodule
