// ============================================================================
// txlin_tb_vectors.svh  Bench reference functions against the model's cases
// ============================================================================

localparam string CASES = "tests/cases/";

logic [31:0]  case_count    [8];
logic [45:0]  case_curve    [512];
logic [615:0] case_datapath [1024];
logic [63:0]  case_engine   [2048];
logic [47:0]  case_register [2048];
logic [107:0] case_frame    [512];
logic [15:0]  case_eam      [256];

// ----------------------------------------------------------------------------
// Datapath
// ----------------------------------------------------------------------------

function automatic void load_case_curve(int curve);
  logic [45:0] word;
  for (int w = 0; w < WORDS; w++) begin
    word = case_curve[32 * curve + w];
    knot_base[0][2 * w]      = int'(word[22:11]);
    knot_slope[0][2 * w]     = sign_extend(int'(word[10:0]), 11);
    knot_base[0][2 * w + 1]  = int'(word[45:34]);
    knot_slope[0][2 * w + 1] = sign_extend(int'(word[33:23]), 11);
  end
endfunction

function automatic void check_datapath_cases();
  logic [615:0] w;
  lane_config_t lane;
  int           taps;
  bit           valid;
  int           failures;
  failures = 0;
  for (int n = 0; n < case_count[1]; n++) begin
    w = case_datapath[n];
    taps = int'(w[4:3]);
    lane.c0       = sign_extend(int'(w[18:9]), 10);
    lane.c1       = sign_extend(int'(w[28:19]), 10);
    lane.c2       = sign_extend(int'(w[38:29]), 10);
    lane.d0       = sign_extend(int'(w[48:39]), 10);
    lane.d1       = sign_extend(int'(w[58:49]), 10);
    lane.d2       = sign_extend(int'(w[68:59]), 10);
    lane.bias     = sign_extend(int'(w[80:69]), 12);
    lane.interval = 0;
    lane.capture  = 0;
    if (w[0]) cycle_prev_valid = 1'b0;
    load_case_curve(int'(w[8:5]));
    for (int i = 0; i < SAMPLES; i++) cycle_level[i] = int'(w[81 + 2 * i +: 2]);

    valid = w[1] && !w[2];
    if (valid != w[129]) failures++;
    cycle_positions(lane);
    cycle_splines(0);
    cycle_codes(lane, taps);
    for (int i = 0; i < SAMPLES; i++) begin
      if (cycle_position[i] != int'(w[322 + 12 * i +: 12])) failures++;
      if (valid && cycle_code[i] != int'(w[130 + 8 * i +: 8])) failures++;
      if (!valid && w[130 + 8 * i +: 8] != 0) failures++;
    end
    if (failures > 0) begin
      bench_error($sformatf("cases: datapath line %0d differs from the model", n));
      return;
    end

    cycle_prev_valid     = valid;
    cycle_prev_level[0]  = cycle_level[22];
    cycle_prev_level[1]  = cycle_level[23];
    cycle_prev_spline[0] = cycle_spline[22];
    cycle_prev_spline[1] = cycle_spline[23];
  end
endfunction

// ----------------------------------------------------------------------------
// Engine
// ----------------------------------------------------------------------------

function automatic void check_engine_cases();
  logic [63:0] w;
  bit          accepted;
  bit          complete;
  int          error;
  logic [45:0] word;
  int          index;
  for (int n = 0; n < case_count[2]; n++) begin
    w = case_engine[n];
    case (w[1:0])
      2'd0: begin
        engine_clear();
        step_base_shift  = int'(w[5:2]);
        step_slope_shift = int'(w[9:6]);
      end
      2'd1: begin
        accepted = w[2] && w[29];
        complete = 1'b0;
        error    = 0;
        if (accepted) error = engine_accept(int'(w[4:3]), int'(w[16:5]), int'(w[28:17]), complete);
        if (accepted != w[30] || error != sign_extend(int'(w[43:31]), 13) || complete != w[44]) begin
          bench_error($sformatf("cases: engine line %0d differs from the model", n));
          return;
        end
      end
      2'd2: begin
        index = int'(w[6:2]);
        word  = pack_word(master_base[2 * index], master_slope[2 * index],
                          master_base[2 * index + 1], master_slope[2 * index + 1]);
        if (word != w[52:7]) begin
          bench_error($sformatf("cases: engine word %0d at line %0d is %012x, model %012x",
                                index, n, word, w[52:7]));
          return;
        end
      end
      default: begin
        bench_error($sformatf("cases: engine line %0d has an unknown kind", n));
        return;
      end
    endcase
  end
  engine_clear();
endfunction

// ----------------------------------------------------------------------------
// Registers and frames
// ----------------------------------------------------------------------------

function automatic void check_register_cases();
  logic [47:0] w;
  int          taps;
  int          address;
  int          value;
  taps = 0;
  taps_known = 1'b1;
  for (int n = 0; n < case_count[3]; n++) begin
    w = case_register[n];
    address = int'(w[9:2]);
    if (int'(w[1:0]) != taps) begin
      taps = int'(w[1:0]);
      post_taps = taps;
      design_registers_reset();
    end
    if (!w[42]) void'(register_store(address, int'(w[25:10])));
    value = field_read(address, design_register[address], taps);
    if (value != int'(w[41:26])) begin
      bench_error($sformatf("cases: register %02x at line %0d reads %04x, model %04x",
                            address, n, value, int'(w[41:26])));
      return;
    end
  end
endfunction

function automatic void check_frame_cases();
  logic [107:0] w;
  int           t;
  int           start;
  int           length;
  int           index;
  t = 0;
  for (int n = 0; n < case_count[4]; n++) begin
    w = case_frame[n];
    length = int'(w[5:3]);
    if (w[2]) begin
      post_taps  = int'(w[1:0]);
      taps_known = 1'b1;
      design_registers_reset();
    end
    start = t;
    for (int j = 0; j < length; j++) begin
      stage_input(1, t, w[6 + 8 * j +: 8], 1'b1, 1'b0, 0.0);
      t++;
    end
    stage_input(1, t, 8'h00, 1'b0, 1'b0, 0.0);
    t++;
    for (int j = 0; j < length; j++) begin
      index = (start + j + stage_latency[1]) % RING_DEPTH;
      if (!stage_out_flag[1][index] || stage_out_data[1][index] != w[54 + 8 * j +: 8]) begin
        bench_error($sformatf("cases: byte %0d of frame line %0d is %02x, model %02x",
                              j, n, stage_out_data[1][index], w[54 + 8 * j +: 8]));
        return;
      end
    end
  end
endfunction

// ----------------------------------------------------------------------------
// All cases
// ----------------------------------------------------------------------------

task automatic check_vectors();
  for (int j = 0; j < 8; j++) case_count[j] = '1;
  for (int j = 0; j < 256; j++) case_eam[j] = '1;
  $readmemh({CASES, "counts.hex"}, case_count);
  if (case_count[0] == '1 || case_count[4] == '1) begin
    bench_error("cases: tests/cases/counts.hex is missing or short");
    return;
  end
  case_datapath[case_count[1] - 1] = '1;
  case_engine[case_count[2] - 1]   = '1;
  case_register[case_count[3] - 1] = '1;
  case_frame[case_count[4] - 1]    = '1;
  case_curve[32 * case_count[0] - 1] = '1;
  $readmemh({CASES, "curves.hex"}, case_curve);
  $readmemh({CASES, "datapath.hex"}, case_datapath);
  $readmemh({CASES, "engine.hex"}, case_engine);
  $readmemh({CASES, "registers.hex"}, case_register);
  $readmemh({CASES, "frames.hex"}, case_frame);
  $readmemh({CASES, "eam_curve.hex"}, case_eam);
  if (case_datapath[case_count[1] - 1] == '1 || case_engine[case_count[2] - 1] == '1
      || case_register[case_count[3] - 1] == '1 || case_frame[case_count[4] - 1] == '1
      || case_curve[32 * case_count[0] - 1] == '1 || case_eam[255] == '1) begin
    bench_error("cases: a case file in tests/cases is missing or shorter than counts.hex says");
    return;
  end

  cases_running = 1'b1;
  check_datapath_cases();
  check_engine_cases();
  check_register_cases();
  check_frame_cases();
  cases_running = 1'b0;
  for (int j = 0; j < 256; j++) eam_curve[j] = int'(case_eam[j]);
  $display("cases: %0d datapath cycles, %0d engine steps, %0d register accesses and %0d frames checked",
           case_count[1], case_count[2], case_count[3], case_count[4]);
endtask
