// ============================================================================
// txlin_tb.sv           Self-checking top-level testbench of txlin
// ============================================================================

`timescale 1ns/1ps

module txlin_tb;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         clk_core;
  logic         rst_core_n;
  logic [47:0]  sym_data;
  logic         sym_valid;
  logic         sym_idle;
  logic [191:0] dac_code;
  logic         dac_valid;
  logic         clk_mon;
  logic         rst_mon_n;
  logic [11:0]  mon_code;
  logic [9:0]   mon_temp;
  logic         mon_strobe;
  logic         adc_trigger;
  logic         clk_shift;
  logic         scan_en;
  logic         scan_mode;
  logic         clk_ring;
  logic         rst_ring_n;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  txlin dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .sym_data       (sym_data),
    .sym_valid      (sym_valid),
    .sym_idle       (sym_idle),
    .dac_code       (dac_code),
    .dac_valid      (dac_valid),
    .clk_mon        (clk_mon),
    .rst_mon_n      (rst_mon_n),
    .mon_code       (mon_code),
    .mon_temp       (mon_temp),
    .mon_strobe     (mon_strobe),
    .adc_trigger    (adc_trigger),
    .clk_shift      (clk_shift),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------

  localparam int ERRORS_SHOWN = 40;
  localparam int ERRORS_STOP  = 400;

  int    error_count;
  bit    test_done;
  bit    trace;
  string test_name;

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= ERRORS_SHOWN) $display("[%0t] ERROR %s", $realtime, message);
  endfunction

  `include "txlin_tb_model.svh"
  `include "txlin_tb_core.svh"
  `include "txlin_tb_ring.svh"
  `include "txlin_tb_monitor.svh"
  `include "txlin_tb_vectors.svh"

  // --------------------------------------------------------------------------
  // Ring reset and ring cycle
  // --------------------------------------------------------------------------

  bit ring_reset_held;
  bit ring_reset_request;
  int ring_reset_applied;
  bit ring_judged;

  function automatic void ring_apply_reset(int t);
    if (t == scheduled_assert) ring_reset_request = 1'b0;
    if (t == scheduled_release) ring_reset_request = 1'b1;
    if (ring_reset_request != rst_ring_n) begin
      rst_ring_n = ring_reset_request;
      ring_reset_applied++;
      if (trace) $display("[%0t] trace: rst_ring_n %0b", $realtime, ring_reset_request);
      if (!ring_reset_request) begin
        ring_reset_held   = 1'b1;
        for (int j = 1; j < config_count; j++) begin
          if (config_end[j] > $realtime) config_end[j] = INFINITE;
        end
        for (int j = 0; j < 3; j++) begin
          if (setting_end[j] > $realtime) setting_end[j] = INFINITE;
        end
        design_registers_reset();
        core_config_update($realtime, INFINITE);
        engine_config_update($realtime, INFINITE);
      end else begin
        ring_reset_held    = 1'b0;
        ring_release_time  = $realtime;
        config_release($realtime + 200.0);
        engine_config_update($realtime, $realtime + 200.0);
        if (rise_waits_ring) begin
          rise_waits_ring = 1'b0;
          if (rise_earliest < $realtime + 20.0) rise_earliest = $realtime + 20.0;
          if (rise_deadline < $realtime + CONFIG_REFILL) rise_deadline = $realtime + CONFIG_REFILL;
        end
      end
    end
    ring_reset_port[t % RING_DEPTH] = rst_ring_n;
  endfunction

  always @(negedge clk_ring) begin
    ring_cycle++;
    if (!ring_judged && ring_cycle >= 4 && ring_reset_held) ring_judged = 1'b1;
    ring_step();
  end

  `include "txlin_tb_tests.svh"

  // --------------------------------------------------------------------------
  // Start-up
  // --------------------------------------------------------------------------

  realtime mon_phase;
  realtime ring_phase;
  realtime core_phase;
  int      seed;

  task automatic clock_core_loop();
    realtime edge_time;
    edge_time = core_phase;
    forever begin
      #(edge_time - $realtime);
      clk_core = ~clk_core;
      edge_time += 0.5 * core_period;
    end
  endtask

  task automatic clock_mon_loop();
    realtime edge_time;
    edge_time = mon_phase;
    forever begin
      #(edge_time - $realtime);
      clk_mon = ~clk_mon;
      edge_time += 0.5 * MON_PERIOD;
    end
  endtask

  task automatic clock_ring_loop();
    realtime edge_time;
    edge_time = ring_phase;
    forever begin
      #(edge_time - $realtime);
      clk_ring = ~clk_ring;
      edge_time += 0.5 * RING_PERIOD;
    end
  endtask

  function automatic void bench_init();
    // Ports
    clk_core      = 1'b0;
    clk_mon       = 1'b0;
    clk_ring      = 1'b0;
    clk_shift     = 1'b0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
    rst_core_n    = 1'b0;
    rst_mon_n     = 1'b0;
    rst_ring_n    = 1'b0;
    sym_data      = '0;
    sym_valid     = 1'b0;
    sym_idle      = 1'b1;
    mon_code      = '0;
    mon_temp      = '0;
    mon_strobe    = 1'b0;
    ring_in_data  = '0;
    ring_in_frame = 1'b0;

    // Core
    core_cycle = 0;
    core_now   = 0.0;
    core_judged = 1'b0;
    for (int k = 0; k < ENTRY_DEPTH; k++) begin
      entry_symbols[k] = '0;
      entry_valid[k]   = 1'b0;
      entry_time[k]    = 0.0;
    end
    traffic_mode        = TRAFFIC_RANDOM;
    traffic_on          = 1'b0;
    traffic_idle        = 1'b1;
    traffic_gap_percent = 0;
    alternate_level[0]  = 0;
    alternate_level[1]  = 3;
    debruijn_position   = 0;
    make_debruijn();
    previous_valid      = 1'b0;
    previous_level[0]   = 0;
    previous_level[1]   = 0;
    pair_count          = 1;
    pair_s22[0]         = 2048;
    pair_s23[0]         = 2048;
    valid_state         = VALID_ZERO;
    fall_deadline       = 0.0;
    rise_earliest       = 0.0;
    rise_deadline       = 0.0;
    rise_waits_ring     = 1'b0;
    table_reset_pending = 1'b0;
    post_taps           = 3;
    taps_known          = 1'b0;
    design_registers_reset();
    temperature_model   = 0;
    config_candidate[0] = design_config();
    config_start[0]     = 0.0;
    config_end[0]       = 0.0;
    config_count        = 1;
    lock_pre            = 0;
    lock_bias           = 0;
    lock_post           = 0;
    identity_table(0);
    identity_table(1);
    knot_transition            = 1'b0;
    frontier_min               = 0;
    words_required             = 1'b0;
    broadcast_codes            = 0;
    broadcasts_checked         = 0;
    for (int w = 0; w < WORDS; w++) word_read[w] = 1'b0;
    block_complete_time        = -INFINITE;
    transition_ends_on_trigger = 1'b1;
    transition_deadline        = INFINITE;
    core_reset_held     = 1'b1;
    core_release_cycle  = -1;
    core_assert_time    = 0.0;
    core_release_time   = 0.0;
    core_reset_request  = 1'b0;
    core_reset_applied  = 0;
    trigger_previous    = 1'b0;
    trigger_high        = 0;
    last_trigger_cycle  = -1;
    last_trigger_time   = 0.0;
    last_trigger_id     = 0;
    trigger_count       = 0;
    trigger_reset_since = 1'b1;
    for (int n = 0; n < RECORDS; n++) begin
      record_valid[n]       = 1'b0;
      record_level[n]       = 0;
      record_position[n]    = 0;
      record_code[n]        = 0;
      record_ambiguous[n]   = 1'b0;
      record_uncertain[n]   = 1'b0;
      record_discarded[n]   = 1'b0;
      record_strobed[n]     = 1'b1;
      record_closes[n]      = 1'b0;
      record_unpaired[n]    = 1'b0;
      record_time[n]        = -INFINITE;
      record_strobe_time[n] = 0.0;
    end
    first_drive_cycle = -1;
    first_valid_cycle = -1;
    measured_latency  = -1;
    valid_outputs     = 0;
    window_cycles     = 0;
    measure_on        = 1'b0;

    // Monitor
    mon_now           = 0.0;
    adc_mode          = ADC_CURVE;
    adc_delay_low     = 2;
    adc_delay_high    = 20;
    adc_next_delay    = -1;
    adc_temp          = 0;
    adc_error_low     = -1536;
    adc_error_high    = 1535;
    adc_stray_blocks  = 0;
    strobe_due.delete();
    strobe_id.delete();
    strobe_code.delete();
    strobe_temp.delete();
    strobes_sent      = 0;
    strobes_ignored   = 0;
    mon_reset_held    = 1'b1;
    mon_reset_request = 1'b0;
    mon_reset_applied = 0;
    mon_assert_time   = 0.0;
    mon_release_time  = 0.0;
    mon_holdoff_end   = INFINITE;
    for (int j = 0; j < 3; j++) setting_start[j] = 0.0;
    for (int j = 0; j < 3; j++) setting_end[j] = 0.0;
    setting_value[SETTING_ADAPT]     = 0;
    setting_value[SETTING_STEP]      = 'hB5;
    setting_value[SETTING_SELECT]    = 0;
    setting_previous[SETTING_ADAPT]  = 0;
    setting_previous[SETTING_STEP]   = 'hB5;
    setting_previous[SETTING_SELECT] = 0;
    for (int j = 0; j < 8; j++) begin
      temperature_history[j]      = 0;
      temperature_history_time[j] = -INFINITE;
    end
    engine_clear();
    for (int k = 0; k < SEGMENTS; k++) begin
      previous_base[k]  = 64 * k;
      previous_slope[k] = 64;
    end
    previous_until    = -INFINITE;
    step_base_shift   = 5;
    step_slope_shift  = 11;
    blocks_model      = 0;
    blocks_seen       = 0;
    block_times.delete();
    block_error_total = 0;
    block_error_count = 0;
    block_mean_error.delete();
    accepted_total    = 0;

    // Ring
    ring_cycle         = 0;
    ring_reset_held    = 1'b1;
    ring_reset_request = 1'b0;
    ring_reset_applied = 0;
    ring_judged        = 1'b0;
    ring_release_time  = 0.0;
    for (int s = 0; s < 3; s++) begin
      stage_position[s] = -1;
      stage_start[s]    = 0;
      stage_drop[s]     = 1'b0;
      for (int t = 0; t < RING_DEPTH; t++) begin
        stage_in_data[s][t]  = 8'h00;
        stage_in_flag[s][t]  = 1'b0;
        stage_out_data[s][t] = 8'h00;
        stage_out_flag[s][t] = 1'b0;
        stage_out_any[s][t]  = 1'b0;
      end
    end
    stage_latency[0] = RING_LATENCY;
    stage_latency[1] = RING_LATENCY;
    stage_latency[2] = RING_LATENCY;
    for (int t = 0; t < RING_DEPTH; t++) begin
      ring_reset_port[t] = 1'b0;
    end
    for (int n = 0; n < 2; n++) begin
      for (int a = 0; a < 256; a++) node_register[n][a] = (a * 257 + n * 4369) & 'hFFFF;
    end
    send_data.delete();
    send_flag.delete();
    send_slot.delete();
    expect_kind.delete();
    expect_slot.delete();
    expect_bytes.delete();
    expect_length.delete();
    receive_length = 0;
    for (int n = 0; n < SLOTS; n++) begin
      slot_done[n]    = 1'b1;
      slot_data[n]    = 0;
      slot_sent[n]    = 0;
      slot_started[n] = 1'b0;
    end
    next_slot   = 0;
    outstanding = 0;
    scheduled_assert  = -1;
    scheduled_release = -1;
    scheduled_cycle.delete();
    scheduled_address.delete();
    scheduled_taken.delete();

    error_count = 0;
    test_done   = 1'b0;
  endfunction

  function automatic void make_debruijn();
    bit seen [64];
    int length;
    int word;
    bit found;
    int symbols [66];
    for (int w = 0; w < 64; w++) seen[w] = 1'b0;
    symbols[0] = 0;
    symbols[1] = 0;
    length = 2;
    do begin
      found = 1'b0;
      for (int s = 3; s >= 0 && !found; s--) begin
        word = symbols[length - 2] * 16 + symbols[length - 1] * 4 + s;
        if (!seen[word]) begin
          seen[word] = 1'b1;
          symbols[length] = s;
          length++;
          found = 1'b1;
        end
      end
    end while (found && length < 66);
    for (int j = 0; j < 64; j++) debruijn[j] = symbols[j];
  endfunction

  task automatic finish_run();
    $display("[%0t] %0d strobes, %0d ignored, %0d records accepted, %0d blocks, %0d triggers",
             $realtime, strobes_sent, strobes_ignored, accepted_total, blocks_seen, trigger_count);
    $display("[%0t] %0d valid cycles checked during %0d broadcasts", $realtime, broadcast_codes,
             broadcasts_checked);
    if (error_count == 0 && test_done) begin
      $display("BENCH PASS");
    end else begin
      if (!test_done) $display("test %s did not complete", test_name);
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  realtime watchdog_ns;
  bit      watchdog_hit;
  int      vector_errors;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    bench_init();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.9035;
    void'($urandom(seed));
    core_phase = 0.113 + 0.001 * ($urandom % 300);
    mon_phase  = 0.271 + 0.001 * ($urandom % 1500);
    ring_phase = 1.379 + 0.001 * ($urandom % 4000);
    $display("test %s, seed %0d, core period %0.4f ns, phases %0.3f %0.3f %0.3f ns",
             test_name, seed, core_period, core_phase, mon_phase, ring_phase);

    check_vectors();
    vector_errors = error_count;
    bench_init();
    error_count = vector_errors;

    watchdog_ns = test_limit(test_name);
    watchdog_hit = 1'b0;
    fork
      clock_core_loop();
      clock_mon_loop();
      clock_ring_loop();
      begin
        run_test(test_name);
        test_done = 1'b1;
      end
      begin
        #(watchdog_ns);
        watchdog_hit = 1'b1;
      end
    join_none

    wait (test_done || watchdog_hit || error_count >= ERRORS_STOP);
    if (!test_done && watchdog_hit) begin
      bench_error($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    end
    finish_run();
  end

endmodule
