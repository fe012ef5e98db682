// ============================================================================
// power_window.sv       Activity window of the testbench's power runs
// ============================================================================

// Bound into the testbench, it starts the activity file once the run has
// settled into the state named by +power_window and ends the run after
// +power_ns. The idle window counts only after a steady run of valid codes,
// since the lane is also idle while the bench powers up.
module power_window (
  input logic clk_core,
  input logic sym_idle,
  input logic dac_valid
);

  localparam int SETTLE_CYCLES = 400;

  string   activity_file;
  string   window;
  realtime length_ns;
  realtime start_ns;
  int      steady;
  int      valid_run;
  bit      started;
  bit      traffic_seen;

  initial begin
    if (!$value$plusargs("power_activity=%s", activity_file)) begin
      $display("power_window: no +power_activity file");
      $finish;
    end
    if (!$value$plusargs("power_window=%s", window)) window = "workload";
    if (!$value$plusargs("power_ns=%f", length_ns)) length_ns = 2000.0;
  end

  // The steady count restarts whenever the run leaves the state, also
  // inside the window, so a window that is cut short is reported.
  always @(posedge clk_core) begin
    valid_run <= (dac_valid === 1'b1) ? valid_run + 1 : 0;
    if (valid_run == SETTLE_CYCLES) traffic_seen <= 1'b1;
    if ((window == "idle") ? (traffic_seen && sym_idle === 1'b1) : (dac_valid === 1'b1)) begin
      steady <= steady + 1;
    end else begin
      if (started) $display("power_window: state left at %0.1f ns", $realtime);
      steady <= 0;
    end
    if (!started && steady == SETTLE_CYCLES) begin
      started  <= 1'b1;
      start_ns  = $realtime;
      $display("power_window: %s window opens at %0.1f ns", window, start_ns);
      $dumpfile(activity_file);
      $dumpvars(0, txlin_tb.dut);
    end
    if (started && $realtime >= start_ns + length_ns) begin
      $display("power_window: %s window %0.1f to %0.1f ns", window, start_ns, $realtime);
      $dumpflush;
      $finish;
    end
  end

endmodule

bind txlin_tb power_window u_power_window (
  .clk_core  (clk_core),
  .sym_idle  (sym_idle),
  .dac_valid (dac_valid)
);
