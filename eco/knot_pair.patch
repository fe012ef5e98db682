diff -ruN a/rtl/txlin_ring_node.sv b/rtl/txlin_ring_node.sv
--- a/rtl/txlin_ring_node.sv
+++ b/rtl/txlin_ring_node.sv
@@ -267,6 +267,18 @@
 
   assign read_address = line_data[2];
 
+  // Held knot slope, loaded in the reply cycle of every KNOT_BASE command
+  // from the status word whose base the reply carries
+  logic [SLOPE_W-1:0] held_slope;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      held_slope <= '0;
+    end else if (reply_fill && read_address == ADDR_KNOT_BASE) begin
+      held_slope <= knot_slope;
+    end
+  end
+
   always_comb begin
     read_value = '0;
     if (read_address[7:4] == ADDR_TEMP_TABLE) begin
@@ -286,7 +298,7 @@
         ADDR_CAPTURE:     read_value = REG_W'(capture);
         ADDR_KNOT_SELECT: read_value = REG_W'(knot_select);
         ADDR_KNOT_BASE:   read_value = REG_W'(knot_base);
-        ADDR_KNOT_SLOPE:  read_value = REG_W'($signed(knot_slope));
+        ADDR_KNOT_SLOPE:  read_value = REG_W'($signed(held_slope));
         default:          read_value = '0;
       endcase
     end
diff -ruN a/tb/txlin_tb.sv b/tb/txlin_tb.sv
--- a/tb/txlin_tb.sv
+++ b/tb/txlin_tb.sv
@@ -110,6 +110,7 @@
           if (setting_end[j] > $realtime) setting_end[j] = INFINITE;
         end
         design_registers_reset();
+        knot_select_note(INFINITE);
         core_config_update($realtime, INFINITE);
         engine_config_update($realtime, INFINITE);
       end else begin
@@ -117,6 +118,7 @@
         ring_release_time  = $realtime;
         config_release($realtime + 200.0);
         engine_config_update($realtime, $realtime + 200.0);
+        knot_select_note($realtime + SELECT_FOLLOW);
         if (rise_waits_ring) begin
           rise_waits_ring = 1'b0;
           if (rise_earliest < $realtime + 20.0) rise_earliest = $realtime + 20.0;
@@ -379,6 +381,8 @@
     scheduled_cycle.delete();
     scheduled_address.delete();
     scheduled_taken.delete();
+    scheduled_slot    = -1;
+    knot_readback_init();
 
     error_count = 0;
     test_done   = 1'b0;
diff -ruN a/tb/txlin_tb_core.svh b/tb/txlin_tb_core.svh
--- a/tb/txlin_tb_core.svh
+++ b/tb/txlin_tb_core.svh
@@ -479,6 +479,7 @@
   end
   broadcasts_checked++;
   previous_until = core_now + STATUS_AGE;
+  knot_words_settle(core_now + STATUS_AGE);
   for (int k = 0; k < SEGMENTS; k++) begin
     knot_base[0][k]  = knot_base[1][k];
     knot_slope[0][k] = knot_slope[1][k];
diff -ruN a/tb/txlin_tb_monitor.svh b/tb/txlin_tb_monitor.svh
--- a/tb/txlin_tb_monitor.svh
+++ b/tb/txlin_tb_monitor.svh
@@ -177,6 +177,7 @@
 function automatic void block_done(realtime t);
   int mean;
   if (knot_transition) end_transition();
+  knot_words_note();
   for (int k = 0; k < SEGMENTS; k++) begin
     knot_base[1][k]  = master_base[k];
     knot_slope[1][k] = master_slope[k];
@@ -292,6 +293,7 @@
     if (valid_state == VALID_ZERO) valid_enter_zero();
     valid_fall(mon_now + 5.0 * MON_PERIOD + 12.0 * core_period);
     engine_clear();
+    knot_words_note();
     block_error_total = 0;
     block_error_count = 0;
     blocks_model      = 0;
@@ -311,6 +313,7 @@
     if (rise_earliest < mon_now + 38.0 * MON_PERIOD) rise_earliest = mon_now + 38.0 * MON_PERIOD;
     if (rise_deadline < mon_now + REWRITE_MAX) rise_deadline = mon_now + REWRITE_MAX;
     config_release(mon_now + BIAS_FOLLOW);
+    knot_words_settle(mon_now + STATUS_AGE);
   end
 endfunction
 
@@ -385,23 +388,21 @@
   if (!blocks_ok) bench_error($sformatf("status: %0d blocks, expected %0d", blocks, blocks_model));
 endtask
 
-// Base and slope are read by separate frames, so around a step each may
-// come from either block
+// Around a step the pair may come from either block, but the slope is the
+// one held by the KNOT_BASE read, so both come from the same block
 task automatic check_knot(int segment);
   int base;
   int slope;
   bit recent;
-  bit base_ok;
-  bit slope_ok;
+  bit pair_ok;
   ring_write(REG_KNOT_SELECT, segment);
   #(450.0);
   ring_read(REG_KNOT_BASE, base);
   ring_read(REG_KNOT_SLOPE, slope);
-  recent   = $realtime < previous_until;
-  base_ok  = base == master_base[segment] || (recent && base == previous_base[segment]);
-  slope_ok = slope == (master_slope[segment] & 'hFFFF)
-             || (recent && slope == (previous_slope[segment] & 'hFFFF));
-  if (!base_ok || !slope_ok) begin
+  recent  = $realtime < previous_until;
+  pair_ok = (base == master_base[segment] && slope == (master_slope[segment] & 'hFFFF))
+            || (recent && base == previous_base[segment] && slope == (previous_slope[segment] & 'hFFFF));
+  if (!pair_ok) begin
     bench_error($sformatf("engine: segment %0d reads base %0d slope %0d, expected %0d %0d",
                           segment, base, sign_extend(slope, 16), master_base[segment],
                           master_slope[segment]));
diff -ruN a/tb/txlin_tb_ring.svh b/tb/txlin_tb_ring.svh
--- a/tb/txlin_tb_ring.svh
+++ b/tb/txlin_tb_ring.svh
@@ -67,6 +67,221 @@
 int          scheduled_cycle   [$];
 int          scheduled_address [$];
 bit          scheduled_taken   [$];
+int          scheduled_slot;
+
+// Knot read-back. Words of the master copy that the ring side may still
+// show, segments the engine may still show, and the values that the held
+// slope may have.
+localparam realtime SELECT_FOLLOW = 500.0;
+
+int          shown_base    [SEGMENTS];
+int          shown_slope   [SEGMENTS];
+int          word_segment  [$];
+int          word_base     [$];
+int          word_slope    [$];
+realtime     word_until    [$];
+int          select_shown;
+int          select_old    [$];
+realtime     select_until  [$];
+int          held_slope    [$];
+int          held_loads;
+int          slope_loads;
+int          pair_base     [$];
+int          pair_slope    [$];
+int          pair_cycle;
+int          slope_cycle;
+int          slope_allowed [$];
+logic [7:0]  design_out_previous;
+
+// ----------------------------------------------------------------------------
+// Knot read-back
+// ----------------------------------------------------------------------------
+
+function automatic void knot_readback_init();
+  for (int k = 0; k < SEGMENTS; k++) begin
+    shown_base[k]  = master_base[k];
+    shown_slope[k] = master_slope[k];
+  end
+  word_segment.delete();
+  word_base.delete();
+  word_slope.delete();
+  word_until.delete();
+  select_shown = 0;
+  select_old.delete();
+  select_until.delete();
+  held_slope.delete();
+  held_slope.push_back(0);
+  held_loads  = 0;
+  slope_loads = 0;
+  pair_base.delete();
+  pair_slope.delete();
+  pair_cycle  = -1;
+  slope_cycle = -1;
+  slope_allowed.delete();
+  design_out_previous = 8'h00;
+endfunction
+
+// Called after every change of the master copy. The old word of each
+// changed segment stays possible until knot_words_settle closes it.
+function automatic void knot_words_note();
+  for (int k = 0; k < SEGMENTS; k++) begin
+    if (master_base[k] != shown_base[k] || master_slope[k] != shown_slope[k]) begin
+      word_segment.push_back(k);
+      word_base.push_back(shown_base[k]);
+      word_slope.push_back(shown_slope[k]);
+      word_until.push_back(INFINITE);
+      shown_base[k]  = master_base[k];
+      shown_slope[k] = master_slope[k];
+    end
+  end
+endfunction
+
+// A monitor reset in force keeps every old word possible until it ends
+function automatic void knot_words_settle(realtime deadline);
+  if (mon_reset_held) return;
+  foreach (word_until[j]) begin
+    if (word_until[j] >= INFINITE) word_until[j] = deadline;
+  end
+endfunction
+
+// Called after a write to KNOT_SELECT and at both edges of a ring reset.
+// The deadline is INFINITE while the reset is held.
+function automatic void knot_select_note(realtime deadline);
+  int value;
+  value = design_register[REG_KNOT_SELECT] & 'h3F;
+  if (value != select_shown) begin
+    select_old.push_back(select_shown);
+    select_until.push_back(deadline);
+    select_shown = value;
+  end
+  if (deadline >= INFINITE) return;
+  foreach (select_until[j]) begin
+    if (select_until[j] >= INFINITE) select_until[j] = deadline;
+  end
+endfunction
+
+function automatic void knot_pair_add(int base, int slope);
+  foreach (pair_base[j]) begin
+    if (pair_base[j] == base && pair_slope[j] == slope) return;
+  end
+  pair_base.push_back(base);
+  pair_slope.push_back(slope);
+endfunction
+
+// Base and slope pairs that the status word may hold when a command at
+// KNOT_BASE is taken at time t
+function automatic void knot_pairs_at(realtime t);
+  int segments [$];
+  while (word_until.size() > 0 && word_until[0] < t - 1000.0) begin
+    void'(word_segment.pop_front());
+    void'(word_base.pop_front());
+    void'(word_slope.pop_front());
+    void'(word_until.pop_front());
+  end
+  while (select_until.size() > 0 && select_until[0] < t - 1000.0) begin
+    void'(select_old.pop_front());
+    void'(select_until.pop_front());
+  end
+
+  segments.push_back(select_shown);
+  foreach (select_old[j]) begin
+    if (select_until[j] >= t) segments.push_back(select_old[j]);
+  end
+  // The engine's copy of the select restarts at 0 after a monitor reset
+  if (mon_reset_held || t < mon_release_time + SELECT_FOLLOW) segments.push_back(0);
+
+  pair_base.delete();
+  pair_slope.delete();
+  if (t < ring_release_time + STATUS_AGE
+      || (ring_release_time >= mon_assert_time && (mon_reset_held || t < mon_release_time + STATUS_AGE))) begin
+    knot_pair_add(0, 0);
+  end
+  foreach (segments[s]) begin
+    knot_pair_add(master_base[segments[s]], master_slope[segments[s]]);
+    foreach (word_segment[j]) begin
+      if (word_segment[j] == segments[s] && word_until[j] >= t) knot_pair_add(word_base[j], word_slope[j]);
+    end
+  end
+endfunction
+
+function automatic bit knot_contains(int values [$], int value);
+  foreach (values[j]) begin
+    if (values[j] == value) return 1'b1;
+  end
+  return 1'b0;
+endfunction
+
+function automatic string knot_list(int values [$]);
+  string text;
+  text = "";
+  foreach (values[j]) text = {text, (j > 0) ? " or " : "", $sformatf("%0d", values[j])};
+  return text;
+endfunction
+
+// A command at KNOT_BASE taken: the held slope is one of the pairs' slopes
+// until the reply shows which base was sent
+function automatic void knot_base_taken(int reply_cycle, realtime t);
+  knot_pairs_at(t);
+  held_slope.delete();
+  foreach (pair_slope[j]) begin
+    if (!knot_contains(held_slope, pair_slope[j])) held_slope.push_back(pair_slope[j]);
+  end
+  held_loads++;
+  pair_cycle = reply_cycle;
+endfunction
+
+function automatic void knot_slope_taken(int reply_cycle);
+  slope_allowed = held_slope;
+  slope_loads   = held_loads;
+  slope_cycle   = reply_cycle;
+endfunction
+
+function automatic void knot_base_seen(int value);
+  int slopes [$];
+  foreach (pair_base[j]) begin
+    if (pair_base[j] == value && !knot_contains(slopes, pair_slope[j])) slopes.push_back(pair_slope[j]);
+  end
+  if (slopes.size() == 0) begin
+    bench_error($sformatf("ring: KNOT_BASE reads %0d, expected %s", value, knot_list(pair_base)));
+    return;
+  end
+  held_slope = slopes;
+  held_loads++;
+endfunction
+
+function automatic void knot_slope_seen(int value);
+  int slope;
+  slope = sign_extend(value, 16);
+  if (!knot_contains(slope_allowed, slope)) begin
+    bench_error($sformatf("ring: KNOT_SLOPE reads %04x, expected the held slope %s", value,
+                          knot_list(slope_allowed)));
+    return;
+  end
+  if (held_loads == slope_loads) begin
+    held_slope.delete();
+    held_slope.push_back(slope);
+  end
+endfunction
+
+// The design's ring logic in reset clears the held slope
+function automatic void knot_hold_reset();
+  held_slope.delete();
+  held_slope.push_back(0);
+  held_loads++;
+  pair_cycle  = -1;
+endfunction
+
+// Replies of the design at ring cycle t, read when their last byte leaves
+function automatic void knot_replies_check(int t);
+  if (t == pair_cycle) begin
+    if (ring_out_frame === 1'b1) knot_base_seen({design_out_previous, ring_out_data});
+    pair_cycle = -1;
+  end
+  if (t == slope_cycle) begin
+    if (ring_out_frame === 1'b1) knot_slope_seen({design_out_previous, ring_out_data});
+    slope_cycle = -1;
+  end
+endfunction
 
 // ----------------------------------------------------------------------------
 // Frame action
@@ -108,6 +323,8 @@
   if (stage == 1) begin
     if (head[0][6] && register_store(address, data)) design_written(address, act_time);
     data = design_read(address, any);
+    if (!cases_running && address == REG_KNOT_BASE) knot_base_taken(out_index + 3, act_time);
+    if (!cases_running && address == REG_KNOT_SLOPE) knot_slope_taken(out_index + 3);
   end else begin
     if (head[0][6]) node_register[stage / 2][address] = data;
     data = node_register[stage / 2][address];
@@ -175,6 +392,7 @@
 function automatic void design_written(int address, realtime act_time);
   if (cases_running) return;
   if (trace) $display("[%0t] trace: register %02x written with %04x", act_time, address, design_register[address]);
+  if (address == REG_KNOT_SELECT) knot_select_note(act_time + SELECT_FOLLOW);
   if (address == REG_CONTROL || address == REG_STEP || address == REG_KNOT_SELECT) begin
     engine_config_update(act_time, act_time + 200.0);
   end else begin
@@ -313,6 +531,8 @@
     any           = 1'b0;
   end
   if (!ring_judged) return;
+  if (!design_ring_in_reset(t - 1)) knot_replies_check(t);
+  design_out_previous = ring_out_data;
   if (ring_out_frame !== expected_flag || (!any && ring_out_data !== expected_data)) begin
     bench_error($sformatf("ring: design output %0b/%02x at ring cycle %0d, expected %0b/%02x",
                           ring_out_frame, ring_out_data, t, expected_flag, expected_data));
@@ -337,10 +557,11 @@
 
   // Reset port for the edge after this cycle
   ring_apply_reset(t);
+  if (design_ring_in_reset(t)) knot_hold_reset();
 
   // Manager and node 0
   if (scheduled_cycle.size() > 0 && scheduled_cycle[0] == t) begin
-    void'(ring_send(1, 1'b0, scheduled_address[0], 0, 0, 4, scheduled_taken[0] ? EXPECT_REPLY : -1));
+    scheduled_slot = ring_send(1, 1'b0, scheduled_address[0], 0, 0, 4, scheduled_taken[0] ? EXPECT_REPLY : -1);
     void'(scheduled_cycle.pop_front());
     void'(scheduled_address.pop_front());
     void'(scheduled_taken.pop_front());
@@ -407,6 +628,15 @@
   scheduled_taken.push_back(taken);
 endfunction
 
+// Idle cycles ahead of the frames queued next
+function automatic void ring_idle(int cycles);
+  for (int j = 0; j < cycles; j++) begin
+    send_data.push_back(8'h00);
+    send_flag.push_back(1'b0);
+    send_slot.push_back(-1);
+  end
+endfunction
+
 task automatic ring_flush();
   wait (outstanding == 0 && send_data.size() == 0);
   repeat (2) @(negedge clk_ring);
diff -ruN a/tb/txlin_tb_tests.svh b/tb/txlin_tb_tests.svh
--- a/tb/txlin_tb_tests.svh
+++ b/tb/txlin_tb_tests.svh
@@ -854,6 +854,340 @@
 endtask
 
 // ----------------------------------------------------------------------------
+// Knot pair: the slope held by KNOT_BASE commands
+// ----------------------------------------------------------------------------
+
+// With PRE_C0 463, no other taps and a bias of -560 the four levels land in
+// segments 1 (word 0), 16, 30 and 44 only
+localparam int PAIR_SEGMENT  = 1;
+localparam int QUIET_SEGMENT = 40;
+localparam int SWEEP_BLOCKS  = 10;
+localparam int SWEEP_PAIRS   = 12;
+localparam int SELECT_SWEEPS = 56;
+localparam int SELECT_BATCH  = 7;
+localparam int SELECT_PAIRS  = 4;
+
+task automatic knot_slope_expect(string when, int expected);
+  int value;
+  ring_read(REG_KNOT_SLOPE, value);
+  if (sign_extend(value, 16) != expected) begin
+    bench_error($sformatf("knot: KNOT_SLOPE %s reads %0d, expected %0d", when, sign_extend(value, 16), expected));
+  end
+endtask
+
+task automatic knot_base_expect(string when, int expected);
+  int value;
+  ring_read(REG_KNOT_BASE, value);
+  if (value != expected) begin
+    bench_error($sformatf("knot: KNOT_BASE %s reads %0d, expected %0d", when, value, expected));
+  end
+endtask
+
+// Errors of one sign over a whole block drive every segment it reaches far
+// in one direction, so consecutive words differ in both base and slope
+function automatic void knot_errors(bit rising);
+  adc_error_low  = rising ? -500 : 300;
+  adc_error_high = rising ? -300 : 500;
+endfunction
+
+function automatic void knot_step_check(int base, int slope);
+  if (master_base[PAIR_SEGMENT] == base || master_slope[PAIR_SEGMENT] == slope) begin
+    bench_error($sformatf("bench: the block left base %0d or slope %0d of segment %0d unchanged",
+                          base, slope, PAIR_SEGMENT));
+  end
+endfunction
+
+// The lane goes invalid as the block closes. The 32nd record is acknowledged
+// only after the broadcast, so the next block starts with invalid records.
+task automatic knot_block(bit rising);
+  int base;
+  int slope;
+  base  = master_base[PAIR_SEGMENT];
+  slope = master_slope[PAIR_SEGMENT];
+  knot_errors(rising);
+  traffic_on = 1'b1;
+  wait_blocks(1, 12000.0);
+  traffic_on = 1'b0;
+  knot_step_check(base, slope);
+endtask
+
+task automatic knot_settle();
+  wait_broadcast();
+  #(STATUS_AGE + 150.0);
+endtask
+
+// Pairs sent back to back from offset ring cycles after the 24th record of
+// a block, so that the step of word 0 falls among them
+task automatic knot_sweep_block(int offset, bit rising);
+  int      old_base;
+  int      old_slope;
+  int      slots [2 * SWEEP_PAIRS];
+  int      base;
+  int      slope;
+  int      old_pairs;
+  int      new_pairs;
+  int      blocks;
+  bit      sent;
+  realtime finish;
+  old_base  = master_base[PAIR_SEGMENT];
+  old_slope = master_slope[PAIR_SEGMENT];
+  blocks    = blocks_seen;
+  sent      = 1'b0;
+  knot_errors(rising);
+  traffic_on = 1'b1;
+  finish = $realtime + 12000.0;
+  while (blocks_seen == blocks && $realtime < finish) begin
+    @(negedge clk_ring);
+    if (!sent && accepted_records == BLOCK_RECORDS - 8) begin
+      ring_idle(offset);
+      for (int p = 0; p < SWEEP_PAIRS; p++) begin
+        slots[2 * p]     = ring_send(1, 1'b0, REG_KNOT_BASE, 0, 0, 4, EXPECT_REPLY);
+        slots[2 * p + 1] = ring_send(1, 1'b0, REG_KNOT_SLOPE, 0, 0, 4, EXPECT_REPLY);
+      end
+      sent = 1'b1;
+    end
+  end
+  traffic_on = 1'b0;
+  if (blocks_seen == blocks || !sent) begin
+    bench_error($sformatf("bench: sweep %0d saw no block close after its 24th record", offset));
+    return;
+  end
+  knot_step_check(old_base, old_slope);
+  ring_flush();
+
+  old_pairs = 0;
+  new_pairs = 0;
+  for (int p = 0; p < SWEEP_PAIRS; p++) begin
+    base  = slot_data[slots[2 * p]];
+    slope = sign_extend(slot_data[slots[2 * p + 1]], 16);
+    if (base == old_base && slope == old_slope) begin
+      old_pairs++;
+    end else if (base == master_base[PAIR_SEGMENT] && slope == master_slope[PAIR_SEGMENT]) begin
+      new_pairs++;
+    end else begin
+      bench_error($sformatf("knot: pair %0d of sweep %0d reads base %0d slope %0d, segment %0d had %0d %0d and then %0d %0d",
+                            p, offset, base, slope, PAIR_SEGMENT, old_base, old_slope,
+                            master_base[PAIR_SEGMENT], master_slope[PAIR_SEGMENT]));
+    end
+  end
+  if (old_pairs == 0 || new_pairs == 0) begin
+    bench_error($sformatf("bench: the pairs of sweep %0d did not straddle the step (%0d old, %0d new)",
+                          offset, old_pairs, new_pairs));
+  end
+  knot_settle();
+endtask
+
+// Pairs sent back to back from offset ring cycles after KNOT_SELECT writes
+// that move between two segments whose words differ in base and slope. A
+// pair whose KNOT_BASE command comes 400 ns or more after the write must
+// come from the new segment.
+task automatic knot_select_sweep(int first, int second);
+  int slots   [SELECT_BATCH][1 + 2 * SELECT_PAIRS];
+  int segment [SELECT_BATCH];
+  int other;
+  int base;
+  int slope;
+  int old_pairs;
+  int new_pairs;
+  int straddled;
+  straddled = 0;
+  for (int n = 0; n < SELECT_SWEEPS; n += SELECT_BATCH) begin
+    for (int j = 0; j < SELECT_BATCH; j++) begin
+      segment[j]  = ((n + j) % 2 == 0) ? first : second;
+      slots[j][0] = ring_send(1, 1'b1, REG_KNOT_SELECT, segment[j], 0, 4, EXPECT_REPLY);
+      ring_idle((n + j) % 10);
+      for (int p = 0; p < SELECT_PAIRS; p++) begin
+        slots[j][1 + 2 * p] = ring_send(1, 1'b0, REG_KNOT_BASE, 0, 0, 4, EXPECT_REPLY);
+        slots[j][2 + 2 * p] = ring_send(1, 1'b0, REG_KNOT_SLOPE, 0, 0, 4, EXPECT_REPLY);
+      end
+    end
+    ring_flush();
+
+    for (int j = 0; j < SELECT_BATCH; j++) begin
+      other     = (segment[j] == first) ? second : first;
+      old_pairs = 0;
+      new_pairs = 0;
+      for (int p = 0; p < SELECT_PAIRS; p++) begin
+        base  = slot_data[slots[j][1 + 2 * p]];
+        slope = sign_extend(slot_data[slots[j][2 + 2 * p]], 16);
+        if (base == master_base[segment[j]] && slope == master_slope[segment[j]]) begin
+          new_pairs++;
+        end else if (base == master_base[other] && slope == master_slope[other]
+                     && slot_sent[slots[j][1 + 2 * p]] - slot_sent[slots[j][0]] < 40) begin
+          old_pairs++;
+        end else begin
+          bench_error($sformatf("knot: pair %0d after select %0d of segment %0d reads base %0d slope %0d, expected %0d %0d or, before 400 ns, %0d %0d",
+                                p, n + j, segment[j], base, slope, master_base[segment[j]],
+                                master_slope[segment[j]], master_base[other], master_slope[other]));
+        end
+      end
+      if (old_pairs > 0 && new_pairs > 0) straddled++;
+    end
+  end
+  $display("[%0t] knot: %0d of %0d select sweeps straddled the change of the word", $realtime, straddled,
+           SELECT_SWEEPS);
+  if (straddled == 0) bench_error("bench: no select sweep straddled the change of the word");
+endtask
+
+task automatic test_knot_pair();
+  int value;
+  int held;
+  int base;
+  int slope;
+  int old_base;
+  int old_slope;
+  int slot;
+  int quiet;
+  int neighbours [6] = '{'h0F, 'h09, 'h05, 'h2D, 'h4D, 'h8D};
+
+  // Held slope after the power-up ring reset, before and after the first
+  // status transfer
+  power_up(0.0, 1'b0);
+  knot_slope_expect("as the first command after the ring reset", 0);
+  #(500.0);
+  knot_slope_expect("before any KNOT_BASE command", 0);
+
+  detect_taps();
+  write_coefficients(463, 0, 0, 256, 0, 0);
+  write_temp_table(-560, 0);
+  write_settings('h00, 16, $urandom % 24);
+  ring_write(REG_KNOT_SELECT, PAIR_SEGMENT);
+  ring_write(REG_CONTROL, 1);
+  adc_mode       = ADC_RANDOM;
+  adc_delay_low  = 2;
+  adc_delay_high = 6;
+  adc_temp       = $urandom % 1024;
+  wait_ready();
+  settle();
+  traffic_mode        = TRAFFIC_RANDOM;
+  traffic_gap_percent = 0;
+  traffic_idle        = 1'b0;
+
+  // Step of the word between the two reads
+  knot_base_expect("before the first block", master_base[PAIR_SEGMENT]);
+  old_slope = master_slope[PAIR_SEGMENT];
+  knot_block(1'b0);
+  knot_settle();
+  knot_slope_expect("after a step of its word", old_slope);
+
+  // Frames that must not load the held slope
+  ring_read(REG_KNOT_SELECT, value);
+  knot_slope_expect("after a read of KNOT_SELECT", old_slope);
+  ring_write(REG_TEMP_TABLE + 13, -560);
+  knot_slope_expect("after a write to 0x1D", old_slope);
+  ring_access(1, 1'b1, REG_KNOT_SLOPE, 'h0155, value);
+  if (sign_extend(value, 16) != old_slope) begin
+    bench_error($sformatf("knot: a write to KNOT_SLOPE replies %0d, expected %0d", sign_extend(value, 16), old_slope));
+  end
+  knot_slope_expect("after a write to KNOT_SLOPE", old_slope);
+  foreach (neighbours[j]) ring_read(neighbours[j], value);
+  knot_slope_expect("after reads one address bit away from 0x0D", old_slope);
+  ring_access(2, 1'b0, REG_KNOT_BASE, 0, value);
+  ring_access(2, 1'b1, REG_KNOT_BASE, 'h0321, value);
+  knot_slope_expect("after commands at 0x0D for the next node", old_slope);
+  slot = ring_send(4, 1'b0, REG_KNOT_BASE, 0, 0, 4, EXPECT_RETURN);
+  ring_flush();
+  knot_slope_expect("after a command at 0x0D that passes every node", old_slope);
+  ring_access(0, 1'b0, REG_KNOT_BASE, 0, value);
+  ring_access(0, 1'b1, REG_KNOT_BASE, 'h0ABC, value);
+  knot_slope_expect("after replies at 0x0D from the previous node", old_slope);
+  slot = ring_send(0, 1'b0, REG_KNOT_BASE, 0, 0, 3, EXPECT_SAME);
+  slot = ring_send(1, 1'b1, REG_KNOT_BASE, 0, 0, 3, EXPECT_SAME);
+  ring_flush();
+  knot_slope_expect("after 3-byte frames at 0x0D", old_slope);
+
+  // A write to KNOT_BASE replies with the base, stores nothing and loads
+  // the held slope
+  base  = master_base[PAIR_SEGMENT];
+  slope = master_slope[PAIR_SEGMENT];
+  ring_access(1, 1'b1, REG_KNOT_BASE, (base ^ 'h0A5A) | 'h5000, value);
+  if (value != base) bench_error($sformatf("knot: a write to KNOT_BASE replies %0d, expected %0d", value, base));
+  knot_slope_expect("after a write to KNOT_BASE", slope);
+  knot_base_expect("after a write to it", base);
+
+  // KNOT_SELECT written between the two reads
+  ring_write(REG_KNOT_SELECT, QUIET_SEGMENT);
+  #(420.0);
+  knot_slope_expect("after a KNOT_SELECT write alone", slope);
+  knot_base_expect("400 ns after a KNOT_SELECT write", master_base[QUIET_SEGMENT]);
+  knot_slope_expect("after a KNOT_BASE read of the new segment", master_slope[QUIET_SEGMENT]);
+  ring_write(REG_KNOT_SELECT, PAIR_SEGMENT);
+  ring_read(REG_KNOT_BASE, value);
+  ring_read(REG_KNOT_SLOPE, held);
+  held = sign_extend(held, 16);
+  if (!(value == base && held == slope)
+      && !(value == master_base[QUIET_SEGMENT] && held == master_slope[QUIET_SEGMENT])) begin
+    bench_error($sformatf("knot: pair read at once after a KNOT_SELECT write is %0d %0d", value, held));
+  end
+  #(420.0);
+  knot_slope_expect("after a KNOT_SELECT write and no KNOT_BASE command", held);
+  knot_base_expect("400 ns after a KNOT_SELECT write back", base);
+  knot_slope_expect("after a KNOT_BASE read of the segment", slope);
+
+  // Core reset between the two reads, in mid-traffic, during the broadcast
+  // of a step
+  old_slope = slope;
+  knot_errors(1'b1);
+  traffic_on = 1'b1;
+  wait_blocks(1, 12000.0);
+  knot_step_check(base, old_slope);
+  #(20.0 + $urandom % 200);
+  core_reset_pulse(CORE_RESET_MIN);
+  knot_slope_expect("as the first command after a core reset", old_slope);
+  traffic_on = 1'b0;
+  knot_settle();
+  knot_slope_expect("after a core reset and a step", old_slope);
+  base  = master_base[PAIR_SEGMENT];
+  slope = master_slope[PAIR_SEGMENT];
+  knot_base_expect("after a core reset", base);
+  knot_slope_expect("after a KNOT_BASE read following a core reset", slope);
+
+  // Monitor reset between the two reads, in mid-traffic: the held slope
+  // stays while the master copy returns to the default curve
+  traffic_on = 1'b1;
+  #(100.0 + $urandom % 200);
+  mon_reset_pulse(MON_RESET_MIN);
+  knot_slope_expect("as the first command after a monitor reset", slope);
+  traffic_on = 1'b0;
+  #(600.0);
+  knot_slope_expect("after a monitor reset", slope);
+  knot_base_expect("after a monitor reset", 64 * PAIR_SEGMENT);
+  knot_slope_expect("after a KNOT_BASE read following a monitor reset", 64);
+  wait_ready();
+
+  // Pairs across a step of the word, from each ring cycle of a pair's span
+  for (int b = 0; b < SWEEP_BLOCKS; b++) knot_sweep_block(b, b % 2 == 0);
+
+  // Pairs across select changes, from each ring cycle of a pair's span
+  quiet = QUIET_SEGMENT;
+  while (master_base[quiet] == master_base[PAIR_SEGMENT] || master_slope[quiet] == master_slope[PAIR_SEGMENT]) begin
+    quiet++;
+  end
+  knot_select_sweep(quiet, PAIR_SEGMENT);
+
+  // Ring reset between the two reads, in mid-traffic, and the frame in the
+  // first cycle after it
+  set_adaptation(1'b0);
+  traffic_on = 1'b1;
+  knot_base_expect("before a ring reset", master_base[PAIR_SEGMENT]);
+  #(200.0);
+  ring_flush();
+  scheduled_assert  = ring_cycle + 12;
+  scheduled_release = ring_cycle + 12 + RING_RESET_MIN;
+  ring_frame_at(scheduled_release + 2, REG_KNOT_SLOPE, 1'b1);
+  wait (ring_cycle > scheduled_release + 40);
+  ring_flush();
+  if (slot_data[scheduled_slot] != 0) begin
+    bench_error($sformatf("knot: KNOT_SLOPE reads %0d as the first frame after a ring reset, expected 0",
+                          sign_extend(slot_data[scheduled_slot], 16)));
+  end
+  #(500.0);
+  knot_slope_expect("after a ring reset", 0);
+  knot_base_expect("after a ring reset", master_base[0]);
+  knot_slope_expect("after a KNOT_BASE read following a ring reset", master_slope[0]);
+endtask
+
+// ----------------------------------------------------------------------------
 // Dispatch
 // ----------------------------------------------------------------------------
 
@@ -877,6 +1211,7 @@
     "reset_mon":  test_reset_mon();
     "reset_ring": test_reset_ring();
     "reset_min":  test_reset_min();
+    "knot_pair":  test_knot_pair();
     default: begin
       bench_error($sformatf("no test named %s", name));
     end
diff -ruN a/model/txlin_model.py b/model/txlin_model.py
--- a/model/txlin_model.py
+++ b/model/txlin_model.py
@@ -603,6 +603,7 @@
         self.registers[REG_STEP] = (RESET_STEP_SLOPE << 4) | RESET_STEP_BASE
         self.registers[REG_INTERVAL] = RESET_INTERVAL
         self.status = Status()
+        self.held_slope = 0
         self.line = deque([(0, False)] * RING_LATENCY)
         self.count = 0
         self.dropping = False
@@ -629,7 +630,7 @@
         if address == REG_KNOT_BASE:
             return self.status.knot_base & 0xFFF
         if address == REG_KNOT_SLOPE:
-            return to_unsigned(self.status.knot_slope, 16)
+            return to_unsigned(self.held_slope, 16)
         if not self.implemented(address):
             return 0
         width, signed = WRITABLE_FIELDS[address]
@@ -684,6 +685,8 @@
             self.write(frame.address, frame.data)
         frame.reply = True
         frame.data = self.read(frame.address)
+        if frame.address == REG_KNOT_BASE:
+            self.held_slope = self.status.knot_slope
         return frame.to_bytes()
 
     def frame(self, data):
