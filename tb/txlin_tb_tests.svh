// ============================================================================
// txlin_tb_tests.svh    Test sequences of the testbench runs
// ============================================================================

localparam int CORE_RESET_MIN = 45;   // 40 ns
localparam int MON_RESET_MIN  = 13;   // 50 ns
localparam int RING_RESET_MIN = 5;    // 50 ns

int last_block_segments [$];

// ----------------------------------------------------------------------------
// Waits
// ----------------------------------------------------------------------------

task automatic wait_core(int cycles);
  repeat (cycles) @(negedge clk_core);
endtask

task automatic wait_mon(int cycles);
  repeat (cycles) @(negedge clk_mon);
endtask

task automatic wait_ring(int cycles);
  repeat (cycles) @(negedge clk_ring);
endtask

task automatic wait_trigger();
  int count;
  realtime limit;
  count = trigger_count;
  limit = $realtime + 6000.0;
  wait (trigger_count != count || $realtime > limit);
  if (trigger_count == count) bench_error("capture: no trigger within 6 us");
endtask

// Waits on a model counter, checking a time limit every few cycles
task automatic wait_blocks(int blocks, realtime limit);
  int target;
  realtime finish;
  target = blocks_seen + blocks;
  finish = $realtime + limit;
  while (blocks_seen < target && $realtime < finish) wait_core(64);
  if (blocks_seen < target) begin
    bench_error($sformatf("engine: %0d of %0d blocks closed within %0.0f ns",
                          blocks_seen - target + blocks, blocks, limit));
  end
endtask

task automatic wait_broadcast();
  realtime finish;
  finish = $realtime + BROADCAST_MAX + 2000.0;
  while (knot_transition && $realtime < finish) wait_core(32);
endtask

// ----------------------------------------------------------------------------
// Resets
// ----------------------------------------------------------------------------

task automatic core_reset_pulse(int cycles);
  int applied;
  applied = core_reset_applied;
  core_reset_request = 1'b0;
  wait (core_reset_applied != applied);
  wait_core(cycles);
  applied = core_reset_applied;
  core_reset_request = 1'b1;
  wait (core_reset_applied != applied);
endtask

task automatic mon_reset_pulse(int cycles);
  int applied;
  applied = mon_reset_applied;
  mon_reset_request = 1'b0;
  wait (mon_reset_applied != applied);
  wait_mon(cycles);
  applied = mon_reset_applied;
  mon_reset_request = 1'b1;
  wait (mon_reset_applied != applied);
endtask

task automatic ring_reset_pulse(int cycles);
  int applied;
  ring_flush();
  applied = ring_reset_applied;
  ring_reset_request = 1'b0;
  wait (ring_reset_applied != applied);
  wait_ring(cycles);
  applied = ring_reset_applied;
  ring_reset_request = 1'b1;
  wait (ring_reset_applied != applied);
  wait_ring(3);
endtask

task automatic resets_together();
  fork
    core_reset_pulse(CORE_RESET_MIN);
    mon_reset_pulse(MON_RESET_MIN);
    ring_reset_pulse(RING_RESET_MIN);
  join
endtask

// Resets are low from time zero
task automatic power_up(realtime ring_late, bit traffic_early);
  #(60.0 + 0.1 * ($urandom % 200));
  core_reset_request = 1'b1;
  wait (!core_reset_held);
  if (traffic_early) begin
    traffic_on   = 1'b1;
    traffic_idle = 1'b0;
  end
  #(0.1 * ($urandom % 200));
  mon_reset_request = 1'b1;
  wait (!mon_reset_held);
  #(ring_late + 0.1 * ($urandom % 200));
  ring_reset_request = 1'b1;
  wait (!ring_reset_held);
  wait_ring(3);
endtask

// ----------------------------------------------------------------------------
// Configuration
// ----------------------------------------------------------------------------

task automatic detect_taps();
  int d1;
  int d2;
  ring_access(1, 1'b1, REG_POST_D1, 'h0155, d1);
  ring_access(1, 1'b1, REG_POST_D2, 'h0155, d2);
  if ((d1 != 0 && d1 != 'h0155) || (d2 != 0 && d2 != 'h0155) || (d2 != 0 && d1 == 0)) begin
    bench_error($sformatf("ring: POST_D1 and POST_D2 read %04x and %04x", d1, d2));
  end
  post_taps  = (d2 != 0) ? 3 : (d1 != 0) ? 2 : 1;
  taps_known = 1'b1;
  $display("[%0t] design has %0d post-filter taps", $realtime, post_taps);
  ring_post(REG_POST_D1, 0);
  ring_post(REG_POST_D2, 0);
  ring_flush();
endtask

task automatic write_coefficients(int c0, int c1, int c2, int d0, int d1, int d2);
  ring_post(REG_PRE_C0, c0);
  ring_post(REG_PRE_C1, c1);
  ring_post(REG_PRE_C2, c2);
  ring_post(REG_POST_D0, d0);
  ring_post(REG_POST_D1, d1);
  ring_post(REG_POST_D2, d2);
  ring_flush();
endtask

task automatic write_temp_table(int first, int step);
  for (int j = 0; j < 16; j++) ring_post(REG_TEMP_TABLE + j, first + step * j);
  ring_flush();
endtask

task automatic write_settings(int step, int interval, int capture);
  ring_post(REG_STEP, step);
  ring_post(REG_INTERVAL, interval);
  ring_post(REG_CAPTURE, capture);
  ring_flush();
endtask

// Waits until every change written has reached the core and the engine
task automatic settle();
  realtime finish;
  #(250.0);
  finish = $realtime + 2000.0;
  while (!config_settled() && $realtime < finish) wait_core(16);
  if (!config_settled()) bench_error("bench: configuration did not settle");
endtask

task automatic wait_ready();
  int      value;
  realtime finish;
  finish = $realtime + 5000.0;
  value  = 0;
  while (value[4] == 1'b0 && $realtime < finish) ring_read(REG_STATUS, value);
  if (value[4] == 1'b0) bench_error("status: table ready did not rise");
endtask

// Switching adaptation with the lane's codes invalid, so that no record
// paired while the setting is in transit can carry a gradient
task automatic set_adaptation(bit on);
  bit saved;
  saved = traffic_on;
  traffic_on = 1'b0;
  #(300.0);
  ring_write(REG_CONTROL, on);
  #(250.0);
  traffic_on = saved;
endtask

task automatic start_traffic(int mode, int gaps);
  traffic_mode        = mode;
  traffic_gap_percent = gaps;
  traffic_idle        = 1'b0;
  traffic_on          = 1'b1;
endtask

// ----------------------------------------------------------------------------
// Read-back
// ----------------------------------------------------------------------------

task automatic check_knots(int count);
  int segment;
  for (int j = 0; j < count; j++) begin
    if (j < last_block_segments.size()) segment = last_block_segments[j];
    else segment = $urandom % SEGMENTS;
    check_knot(segment);
  end
endtask

task automatic after_block(int knots);
  last_block_segments.delete();
  for (int k = 0; k < SEGMENTS; k++) begin
    if (master_base[k] != knot_base[0][k] || master_slope[k] != knot_slope[0][k]) begin
      if ($urandom % 3 == 0) last_block_segments.push_front(k);
      else last_block_segments.push_back(k);
    end
  end
  wait_broadcast();
  check_knots(knots);
  check_status();
endtask

// ----------------------------------------------------------------------------
// Workload: sustained random symbols with the loop closed on the EAM model
// ----------------------------------------------------------------------------

task automatic test_workload();
  int blocks;
  int first;
  int last;
  power_up(0.0, 1'b0);
  detect_taps();
  write_coefficients(256, 24, 0, 256, -24, 0);
  write_temp_table(-64, 8);
  write_settings('h93, 16, $urandom % 24);
  ring_write(REG_CONTROL, 1);
  adc_mode       = ADC_CURVE;
  adc_delay_low  = 2;
  adc_delay_high = 24;
  adc_temp       = (9 << 6) | ($urandom % 64);
  wait_ready();
  settle();

  measure_on = 1'b1;
  start_traffic(TRAFFIC_RANDOM, 0);
  blocks = 8;
  for (int b = 0; b < blocks; b++) begin
    wait_blocks(1, 12000.0);
    after_block(b < 2 ? 3 : 1);
  end
  measure_on = 1'b0;
  traffic_on = 1'b0;
  wait_core(32);

  $display("FIGURE symbols_per_cycle %0d", window_cycles > 0 ? valid_outputs * SAMPLES / window_cycles : 0);
  $display("FIGURE latency_cycles %0d", measured_latency);
  if (measured_latency != LATENCY) begin
    bench_error($sformatf("core: latency %0d cycles, expected %0d", measured_latency, LATENCY));
  end
  if (valid_outputs != window_cycles) begin
    bench_error($sformatf("core: %0d of %0d cycles carried valid codes", valid_outputs, window_cycles));
  end
  if (block_mean_error.size() < blocks) begin
    bench_error("engine: too few blocks to judge the error");
  end else begin
    first = block_mean_error[0];
    last  = block_mean_error[block_mean_error.size() - 1];
    $display("[%0t] engine: mean error fell from %0d to %0d over %0d blocks", $realtime, first, last,
             block_mean_error.size());
    if (2 * last > first) bench_error("engine: the error did not fall to half over the blocks");
  end
endtask

// ----------------------------------------------------------------------------
// Idle: a long idle stretch after traffic, then each reset during idle
// ----------------------------------------------------------------------------

task automatic test_idle();
  power_up(0.0, 1'b0);
  detect_taps();
  write_coefficients(256, 24, -8, 256, -20, 12);
  write_temp_table(-300, 40);
  write_settings('h93, 48, 5);
  ring_write(REG_CONTROL, 1);
  adc_temp = 3 << 6;
  wait_ready();
  settle();
  start_traffic(TRAFFIC_RANDOM, 0);
  #(3000.0);
  check_status();

  // Idle with symbols and sym_valid still moving, and the temperature moving
  traffic_idle        = 1'b1;
  traffic_gap_percent = 50;
  $display("FIGURE idle_start_ns %0d", int'($realtime));
  #(2500.0);
  adc_temp = (7 << 6) | 17;
  #(2500.0);
  adc_temp = (11 << 6) | 40;
  #(3000.0);
  $display("FIGURE idle_end_ns %0d", int'($realtime));
  check_status();
  traffic_idle        = 1'b0;
  traffic_gap_percent = 0;
  #(2000.0);

  // Gaps in sym_valid, with the first valid cycle after each gap judged
  traffic_gap_percent = 25;
  #(1500.0);
  traffic_gap_percent = 0;

  // Each reset during idle
  traffic_idle = 1'b1;
  #(400.0);
  core_reset_pulse(CORE_RESET_MIN);
  #(1000.0);
  traffic_idle = 1'b0;
  #(1000.0);
  traffic_idle = 1'b1;
  #(400.0);
  mon_reset_pulse(MON_RESET_MIN);
  #(2000.0);
  traffic_idle = 1'b0;
  #(1500.0);
  traffic_idle = 1'b1;
  #(400.0);
  ring_reset_pulse(RING_RESET_MIN);
  #(300.0);
  traffic_idle = 1'b0;
  #(1000.0);
  check_status();
endtask

// ----------------------------------------------------------------------------
// Thermal bias with adaptation off, then gaps and idle with adaptation on
// ----------------------------------------------------------------------------

task automatic test_thermal();
  int      order [12] = '{0, 5, 15, 1, 8, 14, 2, 11, 7, 3, 12, 9};
  int      target;
  realtime finish;
  power_up(0.0, 1'b0);
  detect_taps();
  write_coefficients(200, 30, 0, 256, -16, 8);
  write_temp_table(-960, 128);
  write_settings('h93, 40, 11);
  adc_delay_low  = 4;
  adc_delay_high = 40;
  wait_ready();
  settle();
  start_traffic(TRAFFIC_RANDOM, 0);

  foreach (order[j]) begin
    adc_temp = (order[j] << 6) | ($urandom % 64);
    #(900.0);
    check_status();
  end

  // Records around idle exits and sym_valid gaps must carry no gradient
  adc_temp = 6 << 6;
  set_adaptation(1'b1);
  start_traffic(TRAFFIC_RANDOM, 30);
  for (int b = 0; b < 3; b++) begin
    target = blocks_seen + 1;
    finish = $realtime + 20000.0;
    while (blocks_seen < target && $realtime < finish) begin
      #(100.0 + 2.0 * ($urandom % 200));
      traffic_idle = 1'b1;
      wait_core(20 + $urandom % 130);
      traffic_idle = 1'b0;
    end
    if (blocks_seen < target) bench_error("engine: no block closed within 20 us");
    after_block(2);
  end
endtask

// ----------------------------------------------------------------------------
// Datapath: half and fraction every cycle, extreme coefficients and curves
// ----------------------------------------------------------------------------

task automatic datapath_config(int c0, int c1, int c2, int d0, int d1, int d2, int bias, int cycles);
  traffic_on = 1'b0;
  wait_core(16);
  write_coefficients(c0, c1, c2, d0, d1, d2);
  ring_write(REG_TEMP_TABLE, bias);
  settle();
  start_traffic(TRAFFIC_RANDOM, 15);
  wait_core(cycles);
endtask

task automatic extreme_configs(int cycles);
  datapath_config(511, 511, 511, 511, 511, 511, 2047, cycles);
  datapath_config(-512, -512, -512, -512, -512, -512, -2048, cycles);
  datapath_config(511, -512, 511, -512, 511, -512, 0, cycles);
  datapath_config(0, 0, 0, -512, -512, -512, 2047, cycles);
  datapath_config(0, 0, 0, 511, 511, 511, 2047, cycles);
  datapath_config(-512, 0, 0, 511, -512, 511, -2048, cycles);
endtask

task automatic test_datapath();
  int pairs [5][2] = '{'{0, 2}, '{1, 3}, '{0, 3}, '{2, 1}, '{3, 0}};
  power_up(0.0, 1'b0);
  detect_taps();
  adc_temp = 0;

  // Alternating levels: v moves between 0x0C5 and 0x801 (half and fraction
  // both change), then between the other level pairs
  write_coefficients(463, 0, 0, 256, 0, 0);
  write_temp_table(-462, 0);
  write_settings('h00, 64, 0);
  wait_ready();
  settle();
  for (int p = 0; p < 5; p++) begin
    alternate_level[0] = pairs[p][0];
    alternate_level[1] = pairs[p][1];
    start_traffic(TRAFFIC_ALTERNATE, 0);
    wait_core(150);
  end

  // Coefficient sets, with and without history across gaps
  extreme_configs(500);
  for (int n = 0; n < 4; n++) begin
    datapath_config($urandom % 1024, $urandom % 1024, $urandom % 1024, $urandom % 1024,
                    $urandom % 1024, $urandom % 1024, $urandom % 4096, 500);
  end

  // A change in mid-traffic
  ring_write(REG_PRE_C1, $urandom % 1024);
  ring_write(REG_POST_D0, $urandom % 1024);
  #(600.0);

  // Extreme curves: random monitor codes and no step shift saturate the
  // segments that the records reach
  traffic_on = 1'b0;
  write_coefficients(511, 128, 32, 256, -30, 20);
  ring_write(REG_TEMP_TABLE, 0);
  write_settings('h00, 16, 7);
  adc_mode = ADC_RANDOM;
  ring_write(REG_CONTROL, 1);
  settle();
  start_traffic(TRAFFIC_DEBRUIJN, 0);
  wait_blocks(2, 20000.0);
  set_adaptation(1'b0);
  after_block(4);
  extreme_configs(400);
endtask

// ----------------------------------------------------------------------------
// Broadcast: strobes before, at and after the record, strays, reads on
// every word during each broadcast
// ----------------------------------------------------------------------------

// Blocks of errors of one sign set the high bits of every sum they reach
task automatic test_broadcast();
  int low        [6] = '{1, 2, 3, 20, 40, 1};
  int high       [6] = '{1, 6, 5, 62, 62, 62};
  int error_low  [6] = '{-1536, -1536, 200, -1536, -1536, 300};
  int error_high [6] = '{-200, 1535, 1535, -300, 1535, 1535};
  power_up(0.0, 1'b0);
  detect_taps();
  write_coefficients(511, 128, 32, 256, -40, 16);
  write_temp_table(0, 0);
  write_settings('h94, 16, 13);
  adc_mode         = ADC_RANDOM;
  adc_stray_blocks = 6;
  words_required   = 1'b1;
  ring_write(REG_CONTROL, 1);
  wait_ready();
  settle();
  start_traffic(TRAFFIC_DEBRUIJN, 0);
  for (int b = 0; b < 6; b++) begin
    adc_delay_low  = low[b];
    adc_delay_high = high[b];
    adc_error_low  = error_low[b];
    adc_error_high = error_high[b];
    wait_blocks(1, 20000.0);
    after_block(2);
  end

  // Strobes beyond the ADC's bound: paired while the record waits less than
  // 96 monitor cycles, alone after it has timed out. The interval counts from
  // the last trigger and not from the time-out, so it must outlast the late
  // strobe and its own 16-cycle time-out, or the lone strobe would meet the
  // next record.
  adc_delay_low  = 66;
  adc_delay_high = 90;
  wait_blocks(1, 30000.0);
  after_block(2);
  ring_write(REG_INTERVAL, 700);
  adc_delay_low  = 108;
  adc_delay_high = 118;
  #(3000.0);
  adc_delay_low  = 2;
  adc_delay_high = 40;
  wait_blocks(1, 30000.0);
  after_block(2);
endtask

// ----------------------------------------------------------------------------
// Ring: register map, hop addressing, frame lengths, interval and capture
// ----------------------------------------------------------------------------

task automatic test_ring();
  int addresses [10] = '{'h0B, 'h0F, 'h20, 'h21, 'h3F, 'h40, 'h7F, 'h80, 'hC3, 'hFF};
  int value;
  int slot;
  power_up(0.0, 1'b0);
  detect_taps();

  // Every register, written and read back
  for (int a = 0; a < 'h20; a++) begin
    ring_write(a, $urandom);
    if (!status_address(a)) ring_read(a, value);
  end
  foreach (addresses[j]) begin
    ring_write(addresses[j], $urandom);
    ring_read(addresses[j], value);
    if (value != 0) bench_error($sformatf("ring: unused address %02x reads %04x", addresses[j], value));
  end
  ring_write(REG_CONTROL, 0);
  write_coefficients(256, 0, 0, 256, 0, 0);
  write_temp_table(0, 0);
  write_settings('hB5, 128, 0);
  wait_ready();
  check_status();

  // Neighbours, commands that go round, reserved bits
  for (int node = 0; node < 3; node += 2) begin
    ring_access(node, 1'b1, $urandom % 256, $urandom, value);
    ring_access(node, 1'b0, $urandom % 256, 0, value);
  end
  for (int hops = 3; hops < 8; hops++) slot = ring_send(hops, $urandom % 2, $urandom % 256, $urandom, 0, 4, EXPECT_RETURN);
  for (int node = 0; node < 3; node++) slot = ring_send(node, 1'b0, REG_PRE_C0, 0, 1 + $urandom % 7, 4, EXPECT_REPLY);
  ring_flush();

  // Short and long frames
  for (int length = 1; length < 4; length++) begin
    for (int node = 0; node < 3; node++) slot = ring_send(node, 1'b1, REG_PRE_C1, $urandom, 0, length, EXPECT_SAME);
  end
  for (int length = 5; length < 9; length++) begin
    for (int node = 0; node < 3; node++) slot = ring_send(node, 1'b0, REG_INTERVAL, 0, 0, length, EXPECT_REPLY);
  end
  ring_flush();

  // Status of the design between neighbour accesses in flight
  for (int j = 0; j < 4; j++) begin
    slot = ring_send(0, 1'b0, $urandom % 256, 0, 0, 4, EXPECT_REPLY);
    slot = ring_send(2, 1'b1, $urandom % 256, $urandom, 0, 4, EXPECT_REPLY);
    check_status();
  end
  ring_flush();

  // Interval below the floor, then a long interval timed exactly
  adc_delay_low  = 1;
  adc_delay_high = 2;
  ring_write(REG_INTERVAL, 3);
  settle();
  start_traffic(TRAFFIC_RANDOM, 10);
  #(3000.0);
  adc_delay_low  = 2;
  adc_delay_high = 30;
  ring_write(REG_INTERVAL, 300);
  settle();
  #(6000.0);
  ring_write(REG_INTERVAL, 8300);
  settle();
  #(17000.0);
  ring_write(REG_INTERVAL, 20);

  // Capture position above 23, acting as 23
  ring_write(REG_CAPTURE, 31);
  ring_write(REG_STEP, 'h93);
  settle();
  set_adaptation(1'b1);
  wait_blocks(1, 20000.0);
  after_block(2);
  for (int j = 0; j < 4; j++) check_knot($urandom % SEGMENTS);
endtask

// ----------------------------------------------------------------------------
// Core reset alone
// ----------------------------------------------------------------------------

task automatic traffic_with_adaptation(int interval);
  detect_taps();
  write_coefficients(256, 24, 0, 256, -24, 0);
  write_temp_table(-200, 25);
  write_settings('h93, interval, $urandom % 24);
  ring_write(REG_CONTROL, 1);
  adc_temp       = 0;
  adc_delay_low  = 2;
  adc_delay_high = 16;
  wait_ready();
  settle();
  start_traffic(TRAFFIC_RANDOM, 0);
  wait_blocks(1, 12000.0);
  wait_broadcast();
endtask

task automatic test_reset_core();
  power_up(0.0, 1'b0);
  traffic_with_adaptation(32);

  // In mid-traffic, symbols valid from the first cycle after the reset. The
  // late strobe keeps the next trigger away from the reset.
  adc_next_delay = 40;
  wait_trigger();
  #(40.0);
  core_reset_pulse(CORE_RESET_MIN);
  #(1500.0);
  check_status();

  // Between trigger and strobe, after the record has crossed
  adc_next_delay = 50;
  wait_trigger();
  wait_mon(14);
  core_reset_pulse(CORE_RESET_MIN);
  #(1500.0);

  // Right after a trigger, with the record's own code invalid
  traffic_on = 1'b0;
  wait_trigger();
  adc_next_delay = 30;
  wait_trigger();
  wait_core(2);
  core_reset_pulse(CORE_RESET_MIN + $urandom % 20);
  wait_trigger();
  #(300.0);
  traffic_on = 1'b1;

  // Lane idle
  traffic_idle = 1'b1;
  #(400.0);
  core_reset_pulse(60);
  #(800.0);
  traffic_idle = 1'b0;
  #(1000.0);

  // During a broadcast, symbols valid throughout
  wait_blocks(1, 12000.0);
  #(20.0 + $urandom % 300);
  core_reset_pulse(CORE_RESET_MIN);
  #(2500.0);

  wait_blocks(1, 12000.0);
  after_block(3);
  wait_blocks(1, 12000.0);
  after_block(2);

  // An interval longer than the hold-off: no trigger precedes the first
  // one after the reset, so it fires as the hold-off ends
  write_settings('h93, 3000, $urandom % 24);
  settle();
  core_reset_pulse(CORE_RESET_MIN);
  wait_trigger();
  if (last_trigger_cycle - core_release_cycle > TRIGGER_HOLDOFF + 64) begin
    bench_error($sformatf("capture: first trigger %0d cycles after the core reset ended, hold-off %0d",
                          last_trigger_cycle - core_release_cycle, TRIGGER_HOLDOFF));
  end
endtask

// ----------------------------------------------------------------------------
// Monitor reset alone
// ----------------------------------------------------------------------------

task automatic test_reset_mon();
  power_up(0.0, 1'b0);
  traffic_with_adaptation(32);

  // In mid-traffic, with a strobe in the first cycle after the reset, which
  // must be ignored (temperature 5 would move the bias)
  #(10.0 * ($urandom % 50));
  mon_reset_pulse(MON_RESET_MIN);
  strobe_insert(mon_now + 2.0 * MON_PERIOD - 0.5, -1, 1234, 5 << 6);
  #(2000.0);
  check_status();
  check_knot($urandom % SEGMENTS);
  wait_blocks(1, 12000.0);
  after_block(2);

  // Between trigger and strobe
  adc_next_delay = 40;
  wait_trigger();
  wait_mon(10);
  mon_reset_pulse(MON_RESET_MIN);
  #(2000.0);

  // Lane idle
  traffic_idle = 1'b1;
  #(400.0);
  mon_reset_pulse(20);
  #(2000.0);
  traffic_idle = 1'b0;
  #(1000.0);

  // During a broadcast
  wait_blocks(1, 12000.0);
  wait_mon(2 + $urandom % 60);
  mon_reset_pulse(MON_RESET_MIN);
  #(2000.0);
  check_status();

  wait_blocks(1, 12000.0);
  after_block(3);
endtask

// ----------------------------------------------------------------------------
// Ring reset alone
// ----------------------------------------------------------------------------

// Every register read back without waiting, the replies judged by the
// node checker
task automatic read_all_registers();
  for (int a = 0; a < 'h20; a++) void'(ring_send(1, 1'b0, a, 0, 0, 4, EXPECT_REPLY));
  ring_flush();
endtask

task automatic ring_reset_scheduled(int length, int frame_offset, bit frame_taken);
  int assert_cycle;
  ring_flush();
  assert_cycle      = ring_cycle + 12;
  scheduled_assert  = assert_cycle;
  scheduled_release = assert_cycle + length;
  ring_frame_at(assert_cycle + length + frame_offset, REG_PRE_C0, frame_taken);
  wait (ring_cycle > assert_cycle + length + frame_offset + 30);
  ring_flush();
endtask

task automatic test_reset_ring();
  int value;

  // Power-up with rst_ring_n released late and symbols valid throughout
  power_up(2000.0, 1'b1);
  #(800.0);
  traffic_on = 1'b0;
  detect_taps();
  traffic_on = 1'b1;
  write_coefficients(230, 20, -10, 256, -30, 9);
  write_temp_table(100, -13);
  write_settings('h93, 40, 3);
  settle();
  #(1000.0);

  // In mid-traffic: a frame inside the reset is dropped, a frame in the
  // first cycle after it is taken and sees the defaults
  ring_flush();
  scheduled_assert  = ring_cycle + 12;
  scheduled_release = ring_cycle + 12 + RING_RESET_MIN;
  ring_frame_at(ring_cycle + 14, REG_PRE_C1, 1'b0);
  ring_frame_at(ring_cycle + 12 + RING_RESET_MIN + 2, REG_PRE_C0, 1'b1);
  wait (ring_cycle > scheduled_release + 40);
  ring_flush();
  read_all_registers();
  check_status();

  // A frame whose first byte arrives in the last cycle of the reset
  ring_write(REG_PRE_C1, 44);
  ring_reset_scheduled(RING_RESET_MIN, 1, 1'b0);
  ring_reset_scheduled(8, 2, 1'b1);
  ring_read(REG_PRE_C1, value);
  if (value != 0) bench_error($sformatf("ring: PRE_C1 reads %04x after a ring reset", value));
  #(500.0);

  // A write in transfer to the core when the reset comes
  write_coefficients(230, 20, -10, 256, -30, 9);
  settle();
  ring_write(REG_PRE_C2, 100);
  wait_ring($urandom % 8);
  ring_reset_pulse(RING_RESET_MIN);
  read_all_registers();
  #(600.0);

  // Lane idle
  write_coefficients(-200, 50, 0, 300, 0, 0);
  settle();
  traffic_idle = 1'b1;
  #(400.0);
  ring_reset_pulse(12);
  read_all_registers();
  #(300.0);
  traffic_idle = 1'b0;
  #(800.0);
  check_status();
endtask

// ----------------------------------------------------------------------------
// Minimum-length resets from random states, swept across the crossings
// ----------------------------------------------------------------------------

task automatic random_state();
  int c0;
  c0 = 150 + $urandom % 200;
  write_coefficients(c0, $urandom % 120 - 60, $urandom % 60 - 30, 200 + $urandom % 100,
                     $urandom % 80 - 40, $urandom % 40 - 20);
  ring_write(REG_TEMP_TABLE, $urandom % 400 - 200);
  write_settings('h93, 16 + $urandom % 100, $urandom % 24);
  adc_delay_low  = 1 + $urandom % 10;
  adc_delay_high = adc_delay_low + $urandom % 40;
  start_traffic(TRAFFIC_RANDOM, $urandom % 20);
  #(200.0 + $urandom % 400);
endtask

task automatic test_reset_min();
  power_up(0.0, 1'b0);
  detect_taps();
  wait_ready();

  // Core reset in each core cycle after a trigger
  for (int offset = 0; offset < 24; offset++) begin
    random_state();
    wait_trigger();
    wait_core(offset);
    core_reset_pulse(CORE_RESET_MIN);
    #(1000.0);
  end

  // Monitor reset in each monitor cycle after a trigger
  for (int offset = 0; offset < 12; offset++) begin
    random_state();
    wait_trigger();
    wait_mon(offset);
    mon_reset_pulse(MON_RESET_MIN);
    #(1800.0);
  end

  // Ring reset in each ring cycle after a write has been taken
  for (int offset = 0; offset < 10; offset++) begin
    random_state();
    ring_write(REG_PRE_C1, $urandom % 100);
    wait_ring(offset);
    ring_reset_pulse(RING_RESET_MIN);
    #(600.0);
  end

  // All three together
  for (int n = 0; n < 4; n++) begin
    random_state();
    if (n % 2 == 1) wait_trigger();
    resets_together();
    #(2000.0);
    check_status();
  end

  // Pairs stay aligned afterwards
  random_state();
  write_settings('h93, 24, 9);
  settle();
  set_adaptation(1'b1);
  start_traffic(TRAFFIC_RANDOM, 0);
  wait_blocks(1, 12000.0);
  after_block(3);
endtask

// ----------------------------------------------------------------------------
// Dispatch
// ----------------------------------------------------------------------------

function automatic realtime test_limit(string name);
  case (name)
    "workload":   return 150000.0;
    "reset_min":  return 400000.0;
    default:      return 200000.0;
  endcase
endfunction

task automatic run_test(string name);
  case (name)
    "workload":   test_workload();
    "idle":       test_idle();
    "thermal":    test_thermal();
    "datapath":   test_datapath();
    "broadcast":  test_broadcast();
    "ring":       test_ring();
    "reset_core": test_reset_core();
    "reset_mon":  test_reset_mon();
    "reset_ring": test_reset_ring();
    "reset_min":  test_reset_min();
    default: begin
      bench_error($sformatf("no test named %s", name));
    end
  endcase
  wait_core(64);
endtask
