// ============================================================================
// txlin_tb_ring.svh     Ring manager, neighbour nodes and node checker
// ============================================================================

// The ring runs from the manager through node 0 (bench), the design as node
// 1 and node 2 (bench) back to the manager. Stages 0 and 2 are the bench's
// nodes. Stage 1 is the checker's model of the design, fed with the design's
// own input, and its output is what the design must drive.

localparam int      RING_DEPTH  = 64;
localparam realtime RING_PERIOD = 10.0;
localparam int      SLOTS       = 64;
localparam int      REPLY_WAIT  = 80;

localparam int EXPECT_REPLY  = 0;
localparam int EXPECT_RETURN = 1;
localparam int EXPECT_SAME   = 2;

// ----------------------------------------------------------------------------
// State
// ----------------------------------------------------------------------------

int          ring_cycle;

// Forwarding stages
logic [7:0]  stage_in_data   [3][RING_DEPTH];
bit          stage_in_flag   [3][RING_DEPTH];
logic [7:0]  stage_out_data  [3][RING_DEPTH];
bit          stage_out_flag  [3][RING_DEPTH];
bit          stage_out_any   [3][RING_DEPTH];
int          stage_position  [3];
int          stage_start     [3];
bit          stage_drop      [3];
int          stage_latency   [3];

// Registers of the bench nodes and the checker's copy of the design's
int          node_register [2][256];
int          design_register [256];
int          post_taps;
bit          taps_known;
bit          cases_running;

// Design reset as driven, one entry per ring cycle
bit          ring_reset_port [RING_DEPTH];
realtime     ring_release_time;

// Manager
logic [7:0]  send_data [$];
bit          send_flag [$];
int          send_slot [$];
int          expect_kind    [$];
int          expect_slot    [$];
logic [7:0]  expect_bytes   [$];
int          expect_length  [$];
logic [7:0]  receive_bytes  [16];
int          receive_length;
bit          slot_done      [SLOTS];
int          slot_data      [SLOTS];
int          slot_sent      [SLOTS];
bit          slot_started   [SLOTS];
int          next_slot;
int          outstanding;

// Scheduled reset and frames, by ring cycle
int          scheduled_assert;
int          scheduled_release;
int          scheduled_cycle   [$];
int          scheduled_address [$];
bit          scheduled_taken   [$];

// ----------------------------------------------------------------------------
// Frame action
// ----------------------------------------------------------------------------

function automatic int design_read(int address, output bit any);
  any = 1'b0;
  if (status_address(address)) begin
    any = 1'b1;
    return 0;
  end
  if ((address == REG_POST_D1 || address == REG_POST_D2) && !taps_known) begin
    any = 1'b1;
    return 0;
  end
  return field_read(address, design_register[address], post_taps);
endfunction

// Acts on the first four bytes of a frame, rewriting what the stage sends
function automatic void stage_act(int stage, int start, realtime act_time);
  logic [7:0] head [4];
  int         out_index;
  int         address;
  int         data;
  bit         any;
  for (int j = 0; j < 4; j++) begin
    head[j] = stage_in_data[stage][(start + j) % RING_DEPTH];
  end
  out_index = start + stage_latency[stage];
  if (head[0][7]) return;
  if (head[0][2:0] != 0) begin
    stage_out_data[stage][out_index % RING_DEPTH] = head[0] - 8'd1;
    return;
  end

  address = head[1];
  data    = {head[2], head[3]};
  any     = 1'b0;
  if (stage == 1) begin
    if (head[0][6] && register_store(address, data)) design_written(address, act_time);
    data = design_read(address, any);
  end else begin
    if (head[0][6]) node_register[stage / 2][address] = data;
    data = node_register[stage / 2][address];
  end

  stage_out_data[stage][out_index % RING_DEPTH]       = head[0] | 8'h80;
  stage_out_data[stage][(out_index + 2) % RING_DEPTH] = data[15:8];
  stage_out_data[stage][(out_index + 3) % RING_DEPTH] = data[7:0];
  stage_out_any[stage][(out_index + 2) % RING_DEPTH]  = any;
  stage_out_any[stage][(out_index + 3) % RING_DEPTH]  = any;
endfunction

// One byte into a stage at ring cycle t
function automatic void stage_input(int stage, int t, logic [7:0] data, bit flag, bit in_reset,
                                    realtime sample_time);
  int out_index;
  out_index = (t + stage_latency[stage]) % RING_DEPTH;
  stage_in_data[stage][t % RING_DEPTH] = data;
  stage_in_flag[stage][t % RING_DEPTH] = flag;
  stage_out_any[stage][out_index] = 1'b0;

  if (!flag) begin
    stage_position[stage] = -1;
    stage_drop[stage]     = 1'b0;
    stage_out_flag[stage][out_index] = 1'b0;
    // Node 0 puts noise on the data lines between frames
    stage_out_data[stage][out_index] = (stage == 0) ? 8'($urandom) : 8'h00;
    return;
  end

  if (stage_position[stage] < 0) begin
    stage_start[stage]    = t;
    stage_position[stage] = 0;
  end else begin
    stage_position[stage]++;
  end
  if (in_reset) stage_drop[stage] = 1'b1;

  if (stage_drop[stage]) begin
    stage_out_flag[stage][out_index] = 1'b0;
    stage_out_data[stage][out_index] = 8'h00;
    return;
  end
  stage_out_flag[stage][out_index] = 1'b1;
  stage_out_data[stage][out_index] = data;
  if (stage_position[stage] == 3) stage_act(stage, stage_start[stage], sample_time);
endfunction

// ----------------------------------------------------------------------------
// Design registers and their effects
// ----------------------------------------------------------------------------

function automatic bit register_store(int address, int data);
  int width;
  width = field_width(address, taps_known ? post_taps : 3);
  if (width == 0) return 1'b0;
  design_register[address] = data & ((1 << width) - 1);
  return 1'b1;
endfunction

function automatic void design_registers_reset();
  for (int a = 0; a < 256; a++) design_register[a] = field_reset(a);
endfunction

function automatic void design_written(int address, realtime act_time);
  if (cases_running) return;
  if (trace) $display("[%0t] trace: register %02x written with %04x", act_time, address, design_register[address]);
  if (address == REG_CONTROL || address == REG_STEP || address == REG_KNOT_SELECT) begin
    engine_config_update(act_time, act_time + 200.0);
  end else begin
    core_config_update(act_time, act_time + 200.0);
  end
endfunction

function automatic lane_config_t design_config();
  lane_config_t lane;
  lane.c0       = sign_extend(design_register[REG_PRE_C0], 10);
  lane.c1       = sign_extend(design_register[REG_PRE_C1], 10);
  lane.c2       = sign_extend(design_register[REG_PRE_C2], 10);
  lane.d0       = sign_extend(design_register[REG_POST_D0], 10);
  lane.d1       = (post_taps >= 2) ? sign_extend(design_register[REG_POST_D1], 10) : 0;
  lane.d2       = (post_taps >= 3) ? sign_extend(design_register[REG_POST_D2], 10) : 0;
  lane.bias     = sign_extend(design_register[REG_TEMP_TABLE + temperature_model], 12);
  lane.interval = (design_register[REG_INTERVAL] < INTERVAL_MIN) ? INTERVAL_MIN
                                                                    : design_register[REG_INTERVAL];
  lane.capture  = (design_register[REG_CAPTURE] > CAPTURE_MAX) ? CAPTURE_MAX
                                                                  : design_register[REG_CAPTURE];
  return lane;
endfunction

// ----------------------------------------------------------------------------
// Manager
// ----------------------------------------------------------------------------

function automatic logic [7:0] frame_head(bit write, int reserved, int hops);
  return {1'b0, write, 3'(reserved), 3'(hops)};
endfunction

// Queues a frame and what must come back; returns the slot of its reply
function automatic int ring_send(int hops, bit write, int address, int data, int reserved,
                                 int length, int kind);
  logic [7:0] bytes [8];
  int         slot;
  bytes[0] = frame_head(write, reserved, hops);
  bytes[1] = 8'(address);
  bytes[2] = 8'(data >> 8);
  bytes[3] = 8'(data);
  for (int j = 4; j < 8; j++) bytes[j] = 8'($urandom);
  slot = next_slot;
  next_slot = (next_slot + 1) % SLOTS;
  slot_done[slot]    = 1'b0;
  slot_data[slot]    = 0;
  slot_sent[slot]    = ring_cycle;
  slot_started[slot] = 1'b0;

  for (int j = 0; j < length; j++) begin
    send_data.push_back(bytes[j]);
    send_flag.push_back(1'b1);
    send_slot.push_back(j == 0 ? slot : -1);
  end
  send_data.push_back(8'h00);
  send_flag.push_back(1'b0);
  send_slot.push_back(-1);
  if (kind < 0) begin
    slot_done[slot] = 1'b1;
    return slot;
  end

  if (kind == EXPECT_REPLY) bytes[0] = {1'b1, write, 3'(reserved), 3'b000};
  if (kind == EXPECT_RETURN) bytes[0] = bytes[0] - 8'd3;
  expect_kind.push_back(kind);
  expect_slot.push_back(slot);
  expect_length.push_back(length);
  for (int j = 0; j < 8; j++) expect_bytes.push_back(bytes[j]);
  outstanding++;
  return slot;
endfunction

function automatic void manager_frame_done();
  int         kind;
  int         slot;
  int         length;
  logic [7:0] bytes [8];
  bit         wrong;
  if (expect_kind.size() == 0) begin
    bench_error($sformatf("ring: frame of %0d bytes returned with none outstanding (head %02x)",
                          receive_length, receive_bytes[0]));
    return;
  end
  kind   = expect_kind.pop_front();
  slot   = expect_slot.pop_front();
  length = expect_length.pop_front();
  for (int j = 0; j < 8; j++) bytes[j] = expect_bytes.pop_front();
  outstanding--;

  wrong = receive_length != length;
  for (int j = 0; j < length && j < receive_length; j++) begin
    if (kind == EXPECT_REPLY && (j == 2 || j == 3)) continue;
    if (receive_bytes[j] != bytes[j]) wrong = 1'b1;
  end
  if (wrong) begin
    bench_error($sformatf("ring: returned frame %02x %02x %02x %02x (%0d bytes), expected head %02x %02x (%0d bytes)",
                          receive_bytes[0], receive_bytes[1], receive_bytes[2], receive_bytes[3],
                          receive_length, bytes[0], bytes[1], length));
  end
  slot_data[slot] = {receive_bytes[2], receive_bytes[3]};
  slot_done[slot] = 1'b1;
endfunction

function automatic void manager_receive(logic [7:0] data, bit flag);
  if (flag) begin
    if (receive_length < 16) receive_bytes[receive_length] = data;
    receive_length++;
  end else if (receive_length > 0) begin
    manager_frame_done();
    receive_length = 0;
  end
endfunction

// ----------------------------------------------------------------------------
// Ring cycle
// ----------------------------------------------------------------------------

// The design's ring logic is in reset at the edge after cycle t when the
// port was low two cycles earlier, for assertion and release alike. Outputs
// read at cycle t were loaded at the edge before it.
function automatic bit design_ring_in_reset(int t);
  return !ring_reset_port[(t - 2 + RING_DEPTH) % RING_DEPTH];
endfunction

function automatic void ring_check_output(int t);
  int         index;
  logic [7:0] expected_data;
  bit         expected_flag;
  bit         any;
  index = t % RING_DEPTH;
  expected_data = stage_out_data[1][index];
  expected_flag = stage_out_flag[1][index];
  any           = stage_out_any[1][index];
  if (design_ring_in_reset(t - 1)) begin
    expected_data = 8'h00;
    expected_flag = 1'b0;
    any           = 1'b0;
  end
  if (!ring_judged) return;
  if (ring_out_frame !== expected_flag || (!any && ring_out_data !== expected_data)) begin
    bench_error($sformatf("ring: design output %0b/%02x at ring cycle %0d, expected %0b/%02x",
                          ring_out_frame, ring_out_data, t, expected_flag, expected_data));
  end
endfunction

task automatic ring_step();
  int         t;
  logic [7:0] data;
  bit         flag;
  realtime    sample_time;
  int         slot;
  t = ring_cycle;
  sample_time = $realtime + 5.0;

  // Design output and node 2. Until its reset has acted the design's output
  // is not judged, and node 2 takes nothing from it.
  ring_check_output(t);
  if (ring_judged) stage_input(2, t, ring_out_data, ring_out_frame, 1'b0, sample_time);
  else stage_input(2, t, 8'h00, 1'b0, 1'b0, sample_time);
  manager_receive(stage_out_data[2][t % RING_DEPTH], stage_out_flag[2][t % RING_DEPTH]);

  // Reset port for the edge after this cycle
  ring_apply_reset(t);

  // Manager and node 0
  if (scheduled_cycle.size() > 0 && scheduled_cycle[0] == t) begin
    void'(ring_send(1, 1'b0, scheduled_address[0], 0, 0, 4, scheduled_taken[0] ? EXPECT_REPLY : -1));
    void'(scheduled_cycle.pop_front());
    void'(scheduled_address.pop_front());
    void'(scheduled_taken.pop_front());
  end
  if (send_data.size() > 0) begin
    data = send_data.pop_front();
    flag = send_flag.pop_front();
    slot = send_slot.pop_front();
    if (slot >= 0) begin
      slot_sent[slot]    = t;
      slot_started[slot] = 1'b1;
    end
  end else begin
    data = 8'h00;
    flag = 1'b0;
  end
  stage_input(0, t, data, flag, 1'b0, sample_time);
  ring_in_data  = stage_out_data[0][t % RING_DEPTH];
  ring_in_frame = stage_out_flag[0][t % RING_DEPTH];
  stage_input(1, t, ring_in_data, ring_in_frame, design_ring_in_reset(t), sample_time);

  // Missing replies
  if (expect_kind.size() > 0 && slot_started[expect_slot[0]] && t - slot_sent[expect_slot[0]] > REPLY_WAIT) begin
    bench_error($sformatf("ring: no frame returned for the access sent at ring cycle %0d",
                          slot_sent[expect_slot[0]]));
    slot_done[expect_slot[0]] = 1'b1;
    void'(expect_kind.pop_front());
    void'(expect_slot.pop_front());
    void'(expect_length.pop_front());
    for (int j = 0; j < 8; j++) void'(expect_bytes.pop_front());
    outstanding--;
  end
endtask

// ----------------------------------------------------------------------------
// Accesses
// ----------------------------------------------------------------------------

task automatic ring_access(int node, bit write, int address, int data, output int read_data);
  int slot;
  slot = ring_send(node, write, address, data, 0, 4, EXPECT_REPLY);
  wait (slot_done[slot]);
  read_data = slot_data[slot];
endtask

task automatic ring_write(int address, int data);
  int read_data;
  ring_access(1, 1'b1, address, data, read_data);
endtask

task automatic ring_read(int address, output int read_data);
  ring_access(1, 1'b0, address, 0, read_data);
endtask

// Writes without waiting, in order
function automatic void ring_post(int address, int data);
  void'(ring_send(1, 1'b1, address, data, 0, 4, EXPECT_REPLY));
endfunction

// A read whose first byte reaches the design at ring cycle start
function automatic void ring_frame_at(int start, int address, bit taken);
  scheduled_cycle.push_back(start - RING_LATENCY);
  scheduled_address.push_back(address);
  scheduled_taken.push_back(taken);
endfunction

task automatic ring_flush();
  wait (outstanding == 0 && send_data.size() == 0);
  repeat (2) @(negedge clk_ring);
endtask
