// ============================================================================
// txlin_tb_core.svh     Symbol driver and scoreboard of the core outputs
// ============================================================================

localparam int      ENTRY_DEPTH   = 32;
localparam int      HYPOTHESES    = 8;
localparam realtime INFINITE      = 1.0e12;
localparam realtime CONFIG_REFILL = 300.0;
localparam realtime REWRITE_MAX   = 1500.0;
localparam realtime ACK_MARGIN    = 50.0;
localparam realtime TRIGGER_STALL = 4000.0;

localparam int TRAFFIC_RANDOM    = 0;
localparam int TRAFFIC_DEBRUIJN  = 1;
localparam int TRAFFIC_ALTERNATE = 2;

localparam int VALID_ONE  = 0;
localparam int VALID_FALL = 1;
localparam int VALID_ZERO = 2;
localparam int VALID_RISE = 3;

// ----------------------------------------------------------------------------
// State
// ----------------------------------------------------------------------------

int          core_cycle;
realtime     core_period;
realtime     core_now;
bit          core_judged;

// Inputs as driven, by drive cycle
logic [47:0] entry_symbols [ENTRY_DEPTH];
bit          entry_valid   [ENTRY_DEPTH];
realtime     entry_time    [ENTRY_DEPTH];

// Traffic settings
int          traffic_mode;
bit          traffic_on;
bit          traffic_idle;
int          traffic_gap_percent;
int          alternate_level [2];
int          debruijn [64];
int          debruijn_position;

// Output history
bit          previous_valid;
int          previous_level [2];
int          pair_count;
int          pair_s22 [HYPOTHESES];
int          pair_s23 [HYPOTHESES];
int          observed_code [SAMPLES];

// Valid expectation. After a reset dac_valid may stay high while codes in
// flight leave (FALL), must then stay low (ZERO), and may rise again only
// once the configuration and the table can be back (RISE).
int          valid_state;
bit          trace_valid;
realtime     fall_deadline;
realtime     rise_earliest;
realtime     rise_deadline;
bit          rise_waits_ring;
bit          table_reset_pending;

// Configuration candidates, oldest first. A write or a temperature change
// reaches the core at a time the ports do not show, so each change is kept
// as a candidate until its deadline. A cycle may take its pre-filter, bias
// and post-filter each from any candidate at or above that part's lock.
localparam int CANDIDATES = 8;
lane_config_t config_candidate [CANDIDATES];
realtime      config_start [CANDIDATES];
realtime      config_end   [CANDIDATES];
int           config_count;
int           lock_pre;
int           lock_bias;
int           lock_post;

// Knot broadcast. Words below the frontier hold the new block and words at
// or above it the old one, and the frontier never moves down.
bit          knot_transition;
bit          word_read [WORDS];
bit          words_required;
int          broadcast_codes;
int          broadcasts_checked;
int          frontier_min;
realtime     block_complete_time;
bit          transition_ends_on_trigger;
realtime     transition_deadline;

// Resets as driven
bit          core_reset_held;
int          core_release_cycle;
realtime     core_assert_time;
realtime     core_release_time;
bit          core_reset_request;
int          core_reset_applied;

// Trigger and capture
bit          trigger_previous;
int          trigger_high;
int          last_trigger_cycle;
realtime     last_trigger_time;
int          last_trigger_id;
int          trigger_count;
bit          trigger_reset_since;

// Capture records, by trigger number
localparam int RECORDS = 64;
bit          record_valid       [RECORDS];
int          record_level       [RECORDS];
int          record_position    [RECORDS];
int          record_code        [RECORDS];
bit          record_ambiguous   [RECORDS];
bit          record_uncertain   [RECORDS];
bit          record_discarded   [RECORDS];
bit          record_strobed     [RECORDS];
bit          record_closes      [RECORDS];
bit          record_unpaired    [RECORDS];
realtime     record_time        [RECORDS];
realtime     record_strobe_time [RECORDS];

// Figures
int          first_drive_cycle;
int          first_valid_cycle;
int          measured_latency;
int          valid_outputs;
int          window_cycles;
bit          measure_on;

// ----------------------------------------------------------------------------
// Configuration candidates
// ----------------------------------------------------------------------------

function automatic void config_compact();
  int shift;
  shift = lock_pre;
  if (lock_bias < shift) shift = lock_bias;
  if (lock_post < shift) shift = lock_post;
  if (shift == 0) return;
  for (int j = 0; j + shift < config_count; j++) begin
    config_candidate[j] = config_candidate[j + shift];
    config_start[j]     = config_start[j + shift];
    config_end[j]       = config_end[j + shift];
  end
  config_count -= shift;
  lock_pre  -= shift;
  lock_bias -= shift;
  lock_post -= shift;
endfunction

function automatic void core_config_update(realtime start, realtime finish);
  lane_config_t next;
  next = design_config();
  if (next == config_candidate[config_count - 1]) begin
    if (config_count > 1 && finish > config_end[config_count - 1]) config_end[config_count - 1] = finish;
    return;
  end
  config_compact();
  if (config_count == CANDIDATES) begin
    bench_error("bench: too many configuration changes pending at once");
    config_count = CANDIDATES - 1;
  end
  config_candidate[config_count] = next;
  config_start[config_count]     = start;
  config_end[config_count]       = finish;
  config_count++;
endfunction

function automatic void config_release(realtime finish);
  for (int j = 1; j < config_count; j++) begin
    if (config_end[j] >= INFINITE) config_end[j] = finish;
  end
endfunction

function automatic void config_retire(realtime e0);
  for (int j = config_count - 1; j >= 1; j--) begin
    if (e0 > config_end[j]) begin
      if (lock_pre < j) lock_pre = j;
      if (lock_bias < j) lock_bias = j;
      if (lock_post < j) lock_post = j;
      break;
    end
  end
  config_compact();
endfunction

function automatic bit config_settled();
  return config_count == 1;
endfunction

function automatic lane_config_t config_now();
  return config_candidate[config_count - 1];
endfunction

// Capture sample of the cycle, or -1 while a change of it is pending
function automatic int capture_now();
  for (int j = 1; j < config_count; j++) begin
    if (config_candidate[j].capture != config_candidate[0].capture) return -1;
  end
  return config_candidate[0].capture;
endfunction

function automatic int interval_max_now();
  int result;
  result = config_candidate[0].interval;
  for (int j = 1; j < config_count; j++) begin
    if (config_candidate[j].interval > result) result = config_candidate[j].interval;
  end
  return result;
endfunction

function automatic int interval_min_now();
  int result;
  result = config_candidate[0].interval;
  for (int j = 1; j < config_count; j++) begin
    if (config_candidate[j].interval < result) result = config_candidate[j].interval;
  end
  return result;
endfunction

// ----------------------------------------------------------------------------
// Valid expectation
// ----------------------------------------------------------------------------

function automatic void valid_fall(realtime deadline);
  if (valid_state == VALID_ONE || valid_state == VALID_RISE) begin
    valid_state   = VALID_FALL;
    fall_deadline = deadline;
  end else if (valid_state == VALID_FALL && deadline < fall_deadline) begin
    fall_deadline = deadline;
  end
endfunction

function automatic void valid_enter_zero();
  valid_state = VALID_ZERO;
  if (table_reset_pending) begin
    identity_table(0);
    identity_table(1);
    knot_transition     = 1'b0;
    table_reset_pending = 1'b0;
  end
endfunction

function automatic void valid_check(bit dv, bit iv, int c);
  if (trace && dv != trace_valid) $display("[%0t] trace: dac_valid %0b at cycle %0d, state %0d", $realtime, dv, c, valid_state);
  trace_valid = dv;
  if (valid_state == VALID_ZERO && !core_reset_held && !mon_reset_held && !rise_waits_ring
      && core_now >= rise_earliest) begin
    valid_state = VALID_RISE;
  end
  case (valid_state)
    VALID_ONE: begin
      if (dv != iv) begin
        bench_error($sformatf("core: dac_valid %0b at cycle %0d, expected %0b", dv, c, iv));
      end
    end
    VALID_FALL: begin
      if (dv && !iv) begin
        bench_error($sformatf("core: dac_valid high at cycle %0d for an invalid input", c));
      end else if (!dv && iv) begin
        valid_enter_zero();
      end else if (core_now > fall_deadline) begin
        if (dv) bench_error($sformatf("core: dac_valid still high at cycle %0d after a reset", c));
        valid_enter_zero();
      end
    end
    VALID_ZERO: begin
      if (dv) bench_error($sformatf("core: dac_valid high at cycle %0d during or after a reset", c));
    end
    VALID_RISE: begin
      if (dv) begin
        if (!iv) bench_error($sformatf("core: dac_valid high at cycle %0d for an invalid input", c));
        valid_state = VALID_ONE;
      end else if (iv && core_now > rise_deadline) begin
        bench_error($sformatf("core: dac_valid still low at cycle %0d, past the deadline after a reset", c));
        valid_state = VALID_ONE;
      end
    end
    default: ;
  endcase
endfunction

// ----------------------------------------------------------------------------
// Code check
// ----------------------------------------------------------------------------

int hypothesis_count;
int found_pre;
int found_bias;
int found_post;
int found_frontier;
int found_pairs;
int found_s22 [HYPOTHESES];
int found_s23 [HYPOTHESES];
int found_position_count;
int found_position [HYPOTHESES];
int frontier_class [WORDS + 2];
int frontier_classes;

function automatic void add_found(int pre, int bias, int post, int frontier, int capture);
  bit seen;
  hypothesis_count++;
  if (pre < found_pre) found_pre = pre;
  if (bias < found_bias) found_bias = bias;
  if (post < found_post) found_post = post;
  if (frontier < found_frontier) found_frontier = frontier;
  seen = 1'b0;
  for (int j = 0; j < found_pairs; j++) begin
    if (found_s22[j] == cycle_spline[22] && found_s23[j] == cycle_spline[23]) seen = 1'b1;
  end
  if (!seen && found_pairs < HYPOTHESES) begin
    found_s22[found_pairs] = cycle_spline[22];
    found_s23[found_pairs] = cycle_spline[23];
    found_pairs++;
  end
  if (capture >= 0) begin
    seen = 1'b0;
    for (int j = 0; j < found_position_count; j++) begin
      if (found_position[j] == cycle_position[capture]) seen = 1'b1;
    end
    if (!seen && found_position_count < HYPOTHESES) begin
      found_position[found_position_count] = cycle_position[capture];
      found_position_count++;
    end
  end
endfunction

// Frontier positions that give different codes in this cycle: the lowest
// still possible, and one above each changed word that the cycle reads
function automatic void frontier_list();
  int segment;
  int word;
  bit present [WORDS + 1];
  frontier_classes = 1;
  frontier_class[0] = knot_transition ? frontier_min : 0;
  if (!knot_transition) return;
  for (int w = 0; w <= WORDS; w++) present[w] = 1'b0;
  for (int i = 0; i < SAMPLES; i++) begin
    segment = cycle_position[i] >> 6;
    word    = segment >> 1;
    if (word >= frontier_min
        && (knot_base[0][segment] != knot_base[1][segment]
            || knot_slope[0][segment] != knot_slope[1][segment])) begin
      present[word + 1] = 1'b1;
    end
  end
  for (int w = frontier_min + 1; w <= WORDS; w++) begin
    if (present[w]) begin
      frontier_class[frontier_classes] = w;
      frontier_classes++;
    end
  end
endfunction

function automatic bit codes_match();
  for (int i = 0; i < SAMPLES; i++) begin
    if (cycle_code[i] != observed_code[i]) return 1'b0;
  end
  return 1'b1;
endfunction

function automatic void report_mismatch(int c, int k);
  lane_config_t lane;
  lane = config_now();
  cycle_prev_spline[0] = pair_s22[0];
  cycle_prev_spline[1] = pair_s23[0];
  cycle_positions(lane);
  cycle_splines(knot_transition ? frontier_min : 0);
  cycle_codes(lane, post_taps);
  for (int i = 0; i < SAMPLES; i++) begin
    if (cycle_code[i] != observed_code[i]) begin
      bench_error($sformatf("core: code of sample %0d at cycle %0d is %0d, expected %0d (level %0d, v %03x, s %0d, %0d candidate sets)",
                            i, c, observed_code[i], cycle_code[i], cycle_level[i], cycle_position[i],
                            cycle_spline[i], config_count));
      break;
    end
  end
  found_pairs  = 1;
  found_s22[0] = cycle_spline[22];
  found_s23[0] = cycle_spline[23];
  found_position_count = 0;
endfunction

// Finds every combination of candidates, frontier and previous spline pair
// that gives all 24 codes, and narrows the locks and the frontier to them
function automatic void check_valid_codes(int c, int k, realtime e0, int capture);
  lane_config_t lane;
  lane_config_t tried [16];
  int           tried_count;
  int           highest;
  bit           duplicate;

  config_retire(e0);
  highest = 0;
  for (int j = 1; j < config_count; j++) begin
    if (config_start[j] <= e0 + LATENCY * core_period) highest = j;
  end

  for (int i = 0; i < SAMPLES; i++) cycle_level[i] = entry_symbols[k][2 * i +: 2];
  cycle_prev_valid    = previous_valid;
  cycle_prev_level[0] = previous_level[0];
  cycle_prev_level[1] = previous_level[1];

  hypothesis_count     = 0;
  found_pre            = 99;
  found_bias           = 99;
  found_post           = 99;
  found_frontier       = 99;
  found_pairs          = 0;
  found_position_count = 0;
  tried_count          = 0;

  for (int pre = lock_pre; pre <= highest && pre < config_count; pre++) begin
    for (int bias = lock_bias; bias <= highest && bias < config_count; bias++) begin
      lane      = config_candidate[pre];
      lane.bias = config_candidate[bias].bias;
      duplicate = 1'b0;
      for (int j = 0; j < tried_count; j++) begin
        if (tried[j].c0 == lane.c0 && tried[j].c1 == lane.c1 && tried[j].c2 == lane.c2
            && tried[j].bias == lane.bias) duplicate = 1'b1;
      end
      if (duplicate) continue;
      if (tried_count < 16) begin
        tried[tried_count] = lane;
        tried_count++;
      end

      cycle_positions(lane);
      frontier_list();
      for (int f = 0; f < frontier_classes; f++) begin
        cycle_splines(frontier_class[f]);
        for (int post = lock_post; post <= highest && post < config_count; post++) begin
          if (post > lock_post && config_candidate[post].d0 == config_candidate[post - 1].d0
              && config_candidate[post].d1 == config_candidate[post - 1].d1
              && config_candidate[post].d2 == config_candidate[post - 1].d2) continue;
          lane.d0 = config_candidate[post].d0;
          lane.d1 = config_candidate[post].d1;
          lane.d2 = config_candidate[post].d2;
          for (int p = 0; p < pair_count; p++) begin
            cycle_prev_spline[0] = pair_s22[p];
            cycle_prev_spline[1] = pair_s23[p];
            cycle_codes(lane, post_taps);
            if (codes_match()) add_found(pre, bias, post, frontier_class[f], capture);
          end
        end
      end
    end
  end

  if (knot_transition) begin
    broadcast_codes++;
    for (int i = 0; i < SAMPLES; i++) word_read[cycle_position[i] >> 7] = 1'b1;
  end

  if (hypothesis_count == 0) begin
    report_mismatch(c, k);
  end else begin
    lock_pre  = found_pre;
    lock_bias = found_bias;
    lock_post = found_post;
    if (knot_transition) frontier_min = found_frontier;
  end
endfunction

// ----------------------------------------------------------------------------
// Trigger
// ----------------------------------------------------------------------------

function automatic bit core_reset_acting();
  if (core_reset_held) return core_now > core_assert_time + 5.0 * core_period;
  return core_cycle - core_release_cycle <= 4;
endfunction

function automatic void end_transition();
  int words;
  words = 0;
  for (int w = 0; w < WORDS; w++) words += word_read[w];
  if (words_required && words < WORDS) begin
    bench_error($sformatf("bench: %0d of %0d words were read during the broadcast", words, WORDS));
  end
  broadcasts_checked++;
  previous_until = core_now + STATUS_AGE;
  for (int k = 0; k < SEGMENTS; k++) begin
    knot_base[0][k]  = knot_base[1][k];
    knot_slope[0][k] = knot_slope[1][k];
  end
  knot_transition = 1'b0;
endfunction

// Checks on the rising edge, before the codes of the cycle are judged
function automatic void trigger_rise_checks(int c);
  int      gap;
  int      interval;
  realtime ack_time;
  int      previous;

  if (core_release_cycle >= 0 && c - core_release_cycle < TRIGGER_HOLDOFF) begin
    bench_error($sformatf("capture: trigger at cycle %0d, %0d cycles after the core reset ended",
                          c, c - core_release_cycle));
  end

  if (last_trigger_cycle >= 0 && !trigger_reset_since) begin
    gap      = c - last_trigger_cycle;
    interval = interval_min_now();
    previous = last_trigger_id % RECORDS;
    if (gap < interval) begin
      bench_error($sformatf("capture: trigger %0d cycles after the last, interval %0d", gap, interval));
    end
    if (!record_strobed[previous]) begin
      bench_error($sformatf("capture: trigger at cycle %0d before the strobe of the previous record", c));
    end else if (record_unpaired[previous]) begin
      record_timeout_checks(previous, gap, interval);
    end else if (config_settled() && !record_closes[previous]) begin
      ack_time = record_strobe_time[previous];
      if (ack_time < record_time[previous] + 24.0) ack_time = record_time[previous] + 24.0;
      if (ack_time + ACK_MARGIN < last_trigger_time + interval * core_period && gap != interval) begin
        bench_error($sformatf("capture: trigger %0d cycles after the last, expected exactly %0d", gap, interval));
      end
    end
  end

  if (knot_transition && block_complete_time < core_now && transition_ends_on_trigger) end_transition();
endfunction

function automatic void trigger_observe(int c, bit dv, int k, int capture);
  bit rising;
  int id;
  rising = adc_trigger && !trigger_previous;

  if (!adc_trigger && trigger_previous && trigger_high != TRIGGER_CYCLES && !core_reset_held) begin
    bench_error($sformatf("capture: adc_trigger high for %0d cycles", trigger_high));
  end
  if (adc_trigger) begin
    trigger_high++;
    if (trigger_high == TRIGGER_CYCLES + 1) bench_error("capture: adc_trigger high for more than 8 cycles");
  end else begin
    trigger_high = 0;
  end
  trigger_previous = adc_trigger;
  if (!rising) return;

  id = trigger_count % RECORDS;
  record_valid[id]       = dv;
  record_level[id]       = (capture >= 0) ? int'(entry_symbols[k][2 * capture +: 2]) : 0;
  record_code[id]        = (capture >= 0) ? observed_code[capture] : 0;
  record_ambiguous[id]   = capture < 0 || (dv && found_position_count != 1);
  record_position[id]    = (found_position_count > 0) ? found_position[0] : 0;
  record_uncertain[id]   = 1'b0;
  record_discarded[id]   = 1'b0;
  record_strobed[id]     = 1'b0;
  record_closes[id]      = 1'b0;
  record_unpaired[id]    = 1'b0;
  record_time[id]        = core_now - 0.5 * core_period;
  record_strobe_time[id] = INFINITE;

  last_trigger_cycle  = c;
  last_trigger_time   = record_time[id];
  last_trigger_id     = trigger_count;
  trigger_reset_since = 1'b0;
  trigger_count++;
  if (trace) $display("[%0t] trace: trigger %0d at cycle %0d, valid %0b, code %0d", $realtime, trigger_count - 1, c, dv, record_code[id]);
  adc_respond(id, record_time[id], record_code[id]);
endfunction

// ----------------------------------------------------------------------------
// Observation, one core cycle
// ----------------------------------------------------------------------------

function automatic void core_observe();
  int      c;
  int      k;
  bit      dv;
  bit      iv;
  int      capture;
  realtime stall;
  c = core_cycle;
  k = (c - READ_DELAY) % ENTRY_DEPTH;
  dv = dac_valid;
  iv = entry_valid[k];
  for (int i = 0; i < SAMPLES; i++) observed_code[i] = dac_code[8 * i +: 8];
  if (!core_judged || c < READ_DELAY) return;

  // Reset in force
  if (core_reset_acting()) begin
    if (adc_trigger) bench_error($sformatf("capture: adc_trigger high at cycle %0d during a core reset", c));
    trigger_previous = 1'b0;
    trigger_high     = 0;
  end

  if (adc_trigger && !trigger_previous) trigger_rise_checks(c);

  valid_check(dv, iv, c);
  config_retire(entry_time[k]);

  capture = capture_now();
  if (dv) begin
    check_valid_codes(c, k, entry_time[k], capture);
    pair_count = found_pairs;
    for (int j = 0; j < found_pairs; j++) begin
      pair_s22[j] = found_s22[j];
      pair_s23[j] = found_s23[j];
    end
  end else begin
    for (int i = 0; i < SAMPLES; i++) begin
      if (observed_code[i] != 0) begin
        bench_error($sformatf("core: code of sample %0d is %0d at cycle %0d with dac_valid low",
                              i, observed_code[i], c));
        break;
      end
    end
    found_position_count = 0;
    pair_count  = 1;
    pair_s22[0] = 2048;
    pair_s23[0] = 2048;
  end
  previous_valid    = dv;
  previous_level[0] = entry_symbols[k][45:44];
  previous_level[1] = entry_symbols[k][47:46];

  if (!core_reset_acting()) trigger_observe(c, dv, k, capture);

  // Stalled capture loop
  stall = last_trigger_time;
  if (core_release_time + TRIGGER_HOLDOFF * core_period > stall) stall = core_release_time + TRIGGER_HOLDOFF * core_period;
  if (!core_reset_held && core_now > stall + TRIGGER_STALL + interval_max_now() * core_period) begin
    bench_error($sformatf("capture: no trigger for %0.0f ns", core_now - stall));
    last_trigger_time = core_now;
  end

  // Broadcast that never finished
  if (knot_transition && core_now > transition_deadline) begin
    if (transition_ends_on_trigger) bench_error("engine: no trigger after the broadcast of a block");
    end_transition();
  end

  // Figures
  if (measure_on) begin
    if (first_valid_cycle < 0 && dv) begin
      first_valid_cycle = c;
      measured_latency  = c - first_drive_cycle - 1;
    end
    if (first_valid_cycle >= 0) begin
      window_cycles++;
      if (dv) valid_outputs++;
    end
  end
endfunction

// ----------------------------------------------------------------------------
// Drive, one core cycle
// ----------------------------------------------------------------------------

function automatic logic [47:0] next_symbols(int c);
  logic [47:0] symbols;
  case (traffic_mode)
    // One symbol of the sequence is skipped every cycle, so that each sample
    // position meets every window of three levels and not only eight
    TRAFFIC_DEBRUIJN: begin
      for (int i = 0; i < SAMPLES; i++) begin
        symbols[2 * i +: 2] = 2'(debruijn[debruijn_position]);
        debruijn_position = (debruijn_position + 1) % 64;
      end
      debruijn_position = (debruijn_position + 1) % 64;
    end
    TRAFFIC_ALTERNATE: begin
      for (int i = 0; i < SAMPLES; i++) symbols[2 * i +: 2] = 2'(alternate_level[(c + i) % 2]);
    end
    default: symbols = {$urandom, $urandom};
  endcase
  return symbols;
endfunction

function automatic void core_drive();
  int          c;
  int          k;
  bit          valid;
  logic [47:0] symbols;
  c = core_cycle;
  k = c % ENTRY_DEPTH;
  symbols = next_symbols(c);
  valid   = traffic_on && ($urandom % 100 >= traffic_gap_percent);
  if (traffic_mode == TRAFFIC_DEBRUIJN && !valid) symbols = {$urandom, $urandom};

  sym_data  = symbols;
  sym_valid = valid;
  sym_idle  = traffic_idle;
  entry_symbols[k] = symbols;
  entry_valid[k]   = valid && !traffic_idle;
  entry_time[k]    = core_now + 0.5 * core_period;

  if (measure_on && first_drive_cycle < 0 && entry_valid[k]) first_drive_cycle = c;
endfunction

// ----------------------------------------------------------------------------
// Core reset
// ----------------------------------------------------------------------------

function automatic void core_apply_reset();
  if (core_reset_request == rst_core_n) return;
  rst_core_n = core_reset_request;
  core_reset_applied++;
  if (trace) $display("[%0t] trace: rst_core_n %0b at cycle %0d", $realtime, core_reset_request, core_cycle);
  if (!core_reset_request) begin
    core_reset_held   = 1'b1;
    core_assert_time  = core_now;
    valid_fall(core_now + 5.0 * core_period);
    trigger_reset_since = 1'b1;
    mark_records_uncertain(core_now - 30.0);
  end else begin
    core_reset_held    = 1'b0;
    core_release_cycle = core_cycle;
    core_release_time  = core_now;
    if (rise_earliest < core_now + 11.5 * core_period) rise_earliest = core_now + 11.5 * core_period;
    if (ring_reset_held) begin
      rise_waits_ring = 1'b1;
    end else if (rise_deadline < core_now + CONFIG_REFILL) begin
      rise_deadline = core_now + CONFIG_REFILL;
    end
  end
endfunction

// Records whose crossing a core reset may have cut
function automatic void mark_records_uncertain(realtime since);
  int id;
  for (int n = trigger_count - 1; n >= 0 && n >= trigger_count - 4; n--) begin
    id = n % RECORDS;
    if (record_time[id] >= since) record_uncertain[id] = 1'b1;
  end
endfunction

always @(negedge clk_core) begin
  core_cycle++;
  core_now = $realtime;
  if (!core_judged && core_cycle >= 6 && core_reset_held) core_judged = 1'b1;
  core_observe();
  core_apply_reset();
  core_drive();
end
