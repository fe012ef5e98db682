// ============================================================================
// txlin_tb_monitor.svh  Monitor ADC, engine model and status checks
// ============================================================================

localparam realtime MON_PERIOD   = 4.0;
localparam realtime BIAS_FOLLOW  = 400.0;
localparam realtime STATUS_AGE   = 300.0;
localparam realtime BROADCAST_MAX = 3000.0;

localparam int RECORD_PAIRED = 92;
localparam int RECORD_LATE   = 105;

localparam int ADC_CURVE  = 0;
localparam int ADC_RANDOM = 1;

localparam int SETTING_ADAPT  = 0;
localparam int SETTING_STEP   = 1;
localparam int SETTING_SELECT = 2;

// ----------------------------------------------------------------------------
// State
// ----------------------------------------------------------------------------

realtime     mon_now;

// ADC model
int          eam_curve [256];
int          adc_mode;
int          adc_delay_low;
int          adc_delay_high;
int          adc_next_delay;
int          adc_temp;
int          adc_error_low;
int          adc_error_high;
int          adc_stray_blocks;
realtime     strobe_due  [$];
int          strobe_id   [$];
int          strobe_code [$];
int          strobe_temp [$];
int          strobes_sent;
int          strobes_ignored;

// Monitor reset as driven
bit          mon_reset_held;
bit          mon_reset_request;
int          mon_reset_applied;
realtime     mon_assert_time;
realtime     mon_release_time;
realtime     mon_holdoff_end;

// Engine settings with the window in which a change may still be in transit
int          setting_value    [3];
int          setting_previous [3];
realtime     setting_start    [3];
realtime     setting_end      [3];

// Engine results
int          temperature_model;
int          temperature_history       [8];
realtime     temperature_history_time  [8];
int          blocks_model;
int          blocks_seen;
realtime     block_times [$];
int          block_error_total;
int          block_error_count;
int          block_mean_error [$];
int          accepted_total;

// Master copy before the last block, which read-back may still show
int          previous_base  [SEGMENTS];
int          previous_slope [SEGMENTS];
realtime     previous_until;

// ----------------------------------------------------------------------------
// Engine settings
// ----------------------------------------------------------------------------

function automatic void engine_config_update(realtime start, realtime finish);
  int next [3];
  next[SETTING_ADAPT]  = design_register[REG_CONTROL] & 1;
  next[SETTING_STEP]   = design_register[REG_STEP] & 'hFF;
  next[SETTING_SELECT] = design_register[REG_KNOT_SELECT] & 'h3F;
  for (int j = 0; j < 3; j++) begin
    if (next[j] != setting_value[j]) begin
      setting_previous[j] = setting_value[j];
      setting_value[j]    = next[j];
      setting_start[j]    = start;
      setting_end[j]      = finish;
    end else if (setting_end[j] >= INFINITE) begin
      setting_end[j] = finish;
    end
  end
endfunction

function automatic bit setting_known(int which, realtime t);
  return t > setting_end[which] || setting_value[which] == setting_previous[which]
         || t < setting_start[which];
endfunction

function automatic int setting_at(int which, realtime t);
  return (t < setting_start[which]) ? setting_previous[which] : setting_value[which];
endfunction

// ----------------------------------------------------------------------------
// Temperature
// ----------------------------------------------------------------------------

function automatic void temperature_set(int index, realtime t, realtime follow);
  if (index == temperature_model) return;
  for (int j = 7; j > 0; j--) begin
    temperature_history[j]      = temperature_history[j - 1];
    temperature_history_time[j] = temperature_history_time[j - 1];
  end
  temperature_history[0]      = index;
  temperature_history_time[0] = t;
  temperature_model = index;
  core_config_update(t, t + follow);
endfunction

// ----------------------------------------------------------------------------
// ADC model
// ----------------------------------------------------------------------------

function automatic bit strobe_uncertain(realtime t);
  if (mon_assert_time > 0.0 && t > mon_assert_time - MON_PERIOD && t < mon_assert_time + 4.0 * MON_PERIOD) return 1'b1;
  if (mon_release_time > 0.0 && t > mon_holdoff_end - 4.0 * MON_PERIOD && t < mon_holdoff_end + 5.0 * MON_PERIOD) return 1'b1;
  return 1'b0;
endfunction

function automatic void strobe_insert(realtime due, int id, int code, int temp);
  int j;
  j = 0;
  while (j < strobe_due.size() && strobe_due[j] <= due) j++;
  strobe_due.insert(j, due);
  strobe_id.insert(j, id);
  strobe_code.insert(j, code);
  strobe_temp.insert(j, temp);
endfunction

function automatic void adc_respond(int id, realtime edge_time, int code);
  int      delay;
  int      mon_code;
  realtime due;
  if (adc_next_delay >= 0) begin
    delay = adc_next_delay;
    adc_next_delay = -1;
  end else begin
    delay = adc_delay_low + $urandom % (adc_delay_high - adc_delay_low + 1);
  end
  due = edge_time + delay * MON_PERIOD;
  if (strobe_uncertain(due + 0.5 * MON_PERIOD)) begin
    if (delay + 10 <= ADC_DELAY_MAX) due += 10.0 * MON_PERIOD;
    else due -= 10.0 * MON_PERIOD;
  end

  // Beyond the ADC's bound the record times out first, 96 monitor cycles
  // after it crossed, and the strobe then comes alone
  if (delay > RECORD_LATE) begin
    record_discarded[id] = 1'b1;
    record_strobed[id]   = 1'b1;
  end else if (delay > RECORD_PAIRED) begin
    bench_error($sformatf("bench: ADC delay of %0d cycles meets the record time-out", delay));
  end
  if (adc_mode == ADC_RANDOM) begin
    mon_code = saturate(ideal_level(record_level[id]) + adc_error_low
                        + int'($urandom % (adc_error_high - adc_error_low + 1)), 0, 4095);
  end else begin
    mon_code = eam_curve[code];
  end
  strobe_insert(due, id, mon_code, adc_temp);
endfunction

// ----------------------------------------------------------------------------
// Engine model
// ----------------------------------------------------------------------------

function automatic void block_done(realtime t);
  int mean;
  if (knot_transition) end_transition();
  for (int k = 0; k < SEGMENTS; k++) begin
    knot_base[1][k]  = master_base[k];
    knot_slope[1][k] = master_slope[k];
  end
  for (int k = 0; k < SEGMENTS; k++) begin
    previous_base[k]  = knot_base[0][k];
    previous_slope[k] = knot_slope[0][k];
  end
  previous_until             = INFINITE;
  knot_transition            = 1'b1;
  frontier_min               = 0;
  for (int w = 0; w < WORDS; w++) word_read[w] = 1'b0;
  block_complete_time        = t;
  transition_deadline        = t + BROADCAST_MAX;
  transition_ends_on_trigger = 1'b1;
  blocks_model = (blocks_model + 1) % 256;
  blocks_seen++;
  block_times.push_back(t);

  mean = (block_error_count > 0) ? block_error_total / block_error_count : 0;
  block_mean_error.push_back(mean);
  $display("[%0t] engine: block %0d closed, mean error %0d over %0d records",
           $realtime, blocks_seen, mean, block_error_count);
  block_error_total = 0;
  block_error_count = 0;

  if (adc_stray_blocks > 0) begin
    adc_stray_blocks--;
    strobe_insert(t + 4.0 * MON_PERIOD, -1, 4095, adc_temp);
  end
endfunction

function automatic void engine_strobe(int id, int mon_code, int mon_temp);
  realtime t;
  bit      complete;
  int      error;
  t = mon_now + 0.5 * MON_PERIOD;
  strobes_sent++;
  if (trace) $display("[%0t] trace: strobe for trigger %0d, code %0d, temperature %0d", $realtime, id, mon_code, mon_temp >> 6);
  if (id >= 0 && !record_discarded[id]) begin
    record_strobed[id] = 1'b1;
    // A strobe ignored in the hold-off after a monitor reset leaves its
    // record, which crossed after the reset, to the record time-out
    if (!mon_reset_held && t < mon_holdoff_end) record_unpaired[id] = 1'b1;
    else record_strobe_time[id] = t;
  end

  if (mon_reset_held || t < mon_holdoff_end) begin
    strobes_ignored++;
    return;
  end
  if (strobe_uncertain(t) && id >= 0 && record_valid[id] && setting_value[SETTING_ADAPT] != 0) begin
    bench_error("bench: strobe of a valid record at the edge_time of the monitor hold-off");
  end

  temperature_set(mon_temp >> 6, t, BIAS_FOLLOW);
  if (id < 0 || record_discarded[id] || !record_valid[id]) return;

  if (!setting_known(SETTING_ADAPT, t)) begin
    bench_error("bench: valid record paired while adaptation is being switched");
    return;
  end
  if (setting_at(SETTING_ADAPT, t) == 0) return;
  if (record_ambiguous[id] || record_uncertain[id]) begin
    bench_error($sformatf("bench: record of trigger at %0t accepted while its content is uncertain",
                          record_time[id]));
    return;
  end
  if (accepted_records == BLOCK_RECORDS - 1 && !setting_known(SETTING_STEP, t)) begin
    bench_error("bench: block closed while STEP is being changed");
  end

  step_base_shift  = setting_at(SETTING_STEP, t) & 15;
  step_slope_shift = setting_at(SETTING_STEP, t) >> 4;
  error = engine_accept(record_level[id], record_position[id], mon_code, complete);
  accepted_total++;
  block_error_total += (error < 0) ? -error : error;
  block_error_count++;
  if (complete) begin
    record_closes[id] = 1'b1;
    block_done(t);
  end
endfunction

// Trigger after a record that waited for its time-out
function automatic void record_timeout_checks(int id, int gap, int interval);
  realtime now;
  realtime earliest;
  realtime latest;
  now      = core_now - 0.5 * core_period;
  earliest = record_time[id] + RECORD_PAIRED * MON_PERIOD;
  latest   = record_time[id] + RECORD_LATE * MON_PERIOD + ACK_MARGIN;
  if (now < earliest) begin
    bench_error($sformatf("capture: trigger %0d cycles after the last, before the time-out of its record", gap));
  end else if (config_settled() && gap != interval && now > latest) begin
    bench_error($sformatf("capture: trigger %0d cycles after the last, later than the time-out of its record", gap));
  end
endfunction

// ----------------------------------------------------------------------------
// Monitor reset
// ----------------------------------------------------------------------------

function automatic void mon_apply_reset();
  if (mon_reset_request == rst_mon_n) return;
  rst_mon_n = mon_reset_request;
  mon_reset_applied++;
  if (trace) $display("[%0t] trace: rst_mon_n %0b", $realtime, mon_reset_request);
  if (!mon_reset_request) begin
    mon_reset_held      = 1'b1;
    mon_assert_time     = mon_now;
    table_reset_pending = 1'b1;
    if (valid_state == VALID_ZERO) valid_enter_zero();
    valid_fall(mon_now + 5.0 * MON_PERIOD + 12.0 * core_period);
    engine_clear();
    block_error_total = 0;
    block_error_count = 0;
    blocks_model      = 0;
    trigger_reset_since = 1'b1;
    temperature_set(0, mon_now, INFINITE);
  end else begin
    mon_reset_held   = 1'b0;
    mon_release_time = mon_now;
    mon_holdoff_end  = mon_now + (STROBE_HOLDOFF + 2) * MON_PERIOD;
    for (int n = trigger_count - 1; n >= 0 && n >= trigger_count - 8; n--) begin
      if (!record_strobed[n % RECORDS] || record_strobe_time[n % RECORDS] < mon_now) begin
        record_discarded[n % RECORDS] = 1'b1;
        record_strobed[n % RECORDS]   = 1'b1;
      end
    end
    trigger_reset_since = 1'b1;
    if (rise_earliest < mon_now + 38.0 * MON_PERIOD) rise_earliest = mon_now + 38.0 * MON_PERIOD;
    if (rise_deadline < mon_now + REWRITE_MAX) rise_deadline = mon_now + REWRITE_MAX;
    config_release(mon_now + BIAS_FOLLOW);
  end
endfunction

// ----------------------------------------------------------------------------
// Monitor cycle
// ----------------------------------------------------------------------------

always @(negedge clk_mon) begin
  mon_now = $realtime;
  mon_apply_reset();
  if (strobe_due.size() > 0 && strobe_due[0] <= mon_now) begin
    mon_strobe = 1'b1;
    mon_code   = 12'(strobe_code[0]);
    mon_temp   = 10'(strobe_temp[0]);
    engine_strobe(strobe_id[0], strobe_code[0], strobe_temp[0]);
    void'(strobe_due.pop_front());
    void'(strobe_id.pop_front());
    void'(strobe_code.pop_front());
    void'(strobe_temp.pop_front());
  end else begin
    mon_strobe = 1'b0;
    mon_code   = 12'($urandom);
    mon_temp   = 10'($urandom);
  end
end

// ----------------------------------------------------------------------------
// Status and knot read-back
// ----------------------------------------------------------------------------

function automatic bit temperature_allowed(int index, realtime t);
  if (index == temperature_model) return 1'b1;
  for (int j = 0; j < 7; j++) begin
    if (temperature_history_time[j] > t - STATUS_AGE && temperature_history[j + 1] == index) return 1'b1;
  end
  return 1'b0;
endfunction

task automatic check_status();
  int      value;
  int      blocks;
  bit      ready_expected;
  bit      ready_known;
  bit      blocks_ok;
  realtime t;
  ring_read(REG_STATUS, value);
  t = $realtime;
  blocks = (value >> 8) & 'hFF;

  // Right after a ring reset every field may still read 0
  if (value == 0 && ring_release_time > 0.0 && t < ring_release_time + STATUS_AGE) return;

  if (!temperature_allowed(value & 15, t)) begin
    bench_error($sformatf("status: temperature index %0d, expected %0d", value & 15, temperature_model));
  end
  if (value[7:5] != 0) bench_error($sformatf("status: unused bits set in %04x", value));

  ready_known    = 1'b1;
  ready_expected = 1'b1;
  if (mon_reset_held) ready_expected = 1'b0;
  else if (t < mon_release_time + 36.0 * MON_PERIOD) ready_expected = 1'b0;
  else if (t < mon_release_time + REWRITE_MAX + STATUS_AGE) ready_known = 1'b0;
  if (t < mon_assert_time + STATUS_AGE && !mon_reset_held) ready_known = 1'b0;
  if (ready_known && value[4] != ready_expected) begin
    bench_error($sformatf("status: table ready %0b, expected %0b", value[4], ready_expected));
  end

  blocks_ok = blocks == blocks_model;
  if (block_times.size() > 0 && t < block_times[block_times.size() - 1] + BROADCAST_MAX + STATUS_AGE
      && blocks == (blocks_model + 255) % 256) blocks_ok = 1'b1;
  if (t < mon_assert_time + STATUS_AGE) blocks_ok = 1'b1;
  if (!blocks_ok) bench_error($sformatf("status: %0d blocks, expected %0d", blocks, blocks_model));
endtask

// Base and slope are read by separate frames, so around a step each may
// come from either block
task automatic check_knot(int segment);
  int base;
  int slope;
  bit recent;
  bit base_ok;
  bit slope_ok;
  ring_write(REG_KNOT_SELECT, segment);
  #(450.0);
  ring_read(REG_KNOT_BASE, base);
  ring_read(REG_KNOT_SLOPE, slope);
  recent   = $realtime < previous_until;
  base_ok  = base == master_base[segment] || (recent && base == previous_base[segment]);
  slope_ok = slope == (master_slope[segment] & 'hFFFF)
             || (recent && slope == (previous_slope[segment] & 'hFFFF));
  if (!base_ok || !slope_ok) begin
    bench_error($sformatf("engine: segment %0d reads base %0d slope %0d, expected %0d %0d",
                          segment, base, sign_extend(slope, 16), master_base[segment],
                          master_slope[segment]));
  end
endtask
