// ============================================================================
// txlin_tb_model.svh    Reference functions of datapath, engine and registers
// ============================================================================

// ----------------------------------------------------------------------------
// Constants
// ----------------------------------------------------------------------------

localparam int SAMPLES         = 24;
localparam int SEGMENTS        = 64;
localparam int WORDS           = 32;
localparam int BLOCK_RECORDS   = 32;
localparam int LATENCY         = 8;
localparam int READ_DELAY      = LATENCY + 1;
localparam int RING_LATENCY    = 4;
localparam int TRIGGER_CYCLES  = 8;
localparam int TRIGGER_HOLDOFF = 2048;
localparam int INTERVAL_MIN    = 16;
localparam int CAPTURE_MAX     = 23;
localparam int STROBE_HOLDOFF  = 80;
localparam int ADC_DELAY_MAX   = 62;

localparam int REG_CONTROL     = 'h00;
localparam int REG_STATUS      = 'h01;
localparam int REG_PRE_C0      = 'h02;
localparam int REG_PRE_C1      = 'h03;
localparam int REG_PRE_C2      = 'h04;
localparam int REG_POST_D0     = 'h05;
localparam int REG_POST_D1     = 'h06;
localparam int REG_POST_D2     = 'h07;
localparam int REG_STEP        = 'h08;
localparam int REG_INTERVAL    = 'h09;
localparam int REG_CAPTURE     = 'h0A;
localparam int REG_KNOT_SELECT = 'h0C;
localparam int REG_KNOT_BASE   = 'h0D;
localparam int REG_KNOT_SLOPE  = 'h0E;
localparam int REG_TEMP_TABLE  = 'h10;

// ----------------------------------------------------------------------------
// Types
// ----------------------------------------------------------------------------

// Core side of the configuration, as the datapath and capture unit use it
typedef struct packed {
  int c0;
  int c1;
  int c2;
  int bias;
  int d0;
  int d1;
  int d2;
  int interval;
  int capture;
} lane_config_t;

// ----------------------------------------------------------------------------
// Arithmetic
// ----------------------------------------------------------------------------

function automatic int saturate(int value, int low, int high);
  if (value < low) return low;
  if (value > high) return high;
  return value;
endfunction

function automatic int sign_extend(int value, int bits);
  int field;
  field = value & ((1 << bits) - 1);
  if (field >= (1 << (bits - 1))) field -= (1 << bits);
  return field;
endfunction

function automatic int pre_term(int coefficient, int level, bit zero);
  if (zero) return 0;
  return (2 * level - 3) * coefficient;
endfunction

function automatic int spline_position(int y, int bias);
  return saturate(2048 + y + bias, 0, 4095);
endfunction

function automatic int interpolate(int base, int slope, int fraction);
  return saturate(base + ((slope * fraction) >>> 6), 0, 4095);
endfunction

function automatic int round_code(int z);
  return saturate((z + 2048) >>> 12, 0, 255);
endfunction

function automatic int post_sum(int d0, int d1, int d2, int s0, int s1, int s2, int taps);
  int z;
  z = d0 * s0;
  if (taps >= 2) z += d1 * s1;
  if (taps >= 3) z += d2 * s2;
  return z;
endfunction

function automatic int ideal_level(int level);
  return 512 + 1024 * level;
endfunction

function automatic int stepped_base(int base, int error_sum, int shift);
  return saturate(base - (error_sum >>> shift), 0, 4095);
endfunction

function automatic int stepped_slope(int slope, int slope_sum, int shift);
  return saturate(slope - (slope_sum >>> shift), -1024, 1023);
endfunction

function automatic logic [45:0] pack_word(int base_low, int slope_low, int base_high, int slope_high);
  logic [45:0] word;
  word[45:34] = base_high[11:0];
  word[33:23] = slope_high[10:0];
  word[22:11] = base_low[11:0];
  word[10:0]  = slope_low[10:0];
  return word;
endfunction

// ----------------------------------------------------------------------------
// Knot tables
// ----------------------------------------------------------------------------

// Table 0 is what the RAMs hold, table 1 the block being broadcast
int knot_base  [2][SEGMENTS];
int knot_slope [2][SEGMENTS];

function automatic void identity_table(int which);
  for (int k = 0; k < SEGMENTS; k++) begin
    knot_base[which][k]  = 64 * k;
    knot_slope[which][k] = 64;
  end
endfunction

// ----------------------------------------------------------------------------
// One core cycle of the datapath
// ----------------------------------------------------------------------------

// Inputs of the cycle
int cycle_level      [SAMPLES];
int cycle_prev_level [2];
bit cycle_prev_valid;
int cycle_prev_spline [2];

// Results of the cycle
int cycle_position [SAMPLES];
int cycle_spline   [SAMPLES];
int cycle_code     [SAMPLES];

function automatic void cycle_positions(lane_config_t lane);
  int level_1;
  int level_2;
  bit zero_1;
  bit zero_2;
  int y;
  for (int i = 0; i < SAMPLES; i++) begin
    if (i >= 1) begin
      level_1 = cycle_level[i - 1];
      zero_1  = 1'b0;
    end else begin
      level_1 = cycle_prev_level[1];
      zero_1  = !cycle_prev_valid;
    end
    if (i >= 2) begin
      level_2 = cycle_level[i - 2];
      zero_2  = 1'b0;
    end else begin
      level_2 = cycle_prev_level[i];
      zero_2  = !cycle_prev_valid;
    end
    y = pre_term(lane.c0, cycle_level[i], 1'b0)
      + pre_term(lane.c1, level_1, zero_1)
      + pre_term(lane.c2, level_2, zero_2);
    cycle_position[i] = spline_position(y, lane.bias);
  end
endfunction

// Spline values from one table, or per sample from table 1 below a word
// boundary and table 0 above it
function automatic void cycle_splines(int frontier);
  int segment;
  int which;
  for (int i = 0; i < SAMPLES; i++) begin
    segment = cycle_position[i] >> 6;
    which   = ((segment >> 1) < frontier) ? 1 : 0;
    cycle_spline[i] = interpolate(knot_base[which][segment], knot_slope[which][segment],
                                  cycle_position[i] & 63);
  end
endfunction

function automatic void cycle_codes(lane_config_t lane, int taps);
  int s1;
  int s2;
  for (int i = 0; i < SAMPLES; i++) begin
    if (i >= 1) s1 = cycle_spline[i - 1];
    else s1 = cycle_prev_valid ? cycle_prev_spline[1] : 2048;
    if (i >= 2) s2 = cycle_spline[i - 2];
    else s2 = cycle_prev_valid ? cycle_prev_spline[i] : 2048;
    cycle_code[i] = round_code(post_sum(lane.d0, lane.d1, lane.d2,
                                        cycle_spline[i], s1, s2, taps));
  end
endfunction

// ----------------------------------------------------------------------------
// Adaptation engine
// ----------------------------------------------------------------------------

int master_base  [SEGMENTS];
int master_slope [SEGMENTS];
int error_sum    [SEGMENTS];
int slope_sum    [SEGMENTS];
int accepted_records;
int step_base_shift;
int step_slope_shift;

function automatic void engine_clear();
  for (int k = 0; k < SEGMENTS; k++) begin
    master_base[k]  = 64 * k;
    master_slope[k] = 64;
    error_sum[k]    = 0;
    slope_sum[k]    = 0;
  end
  accepted_records = 0;
endfunction

// Returns the error, and 1 in complete when the record closed a block
function automatic int engine_accept(int level, int position, int mon_code, output bit complete);
  int error;
  int segment;
  error   = mon_code - ideal_level(level);
  segment = position >> 6;
  error_sum[segment] += error;
  slope_sum[segment] += error * (position & 63);
  accepted_records++;
  complete = 1'b0;
  if (accepted_records == BLOCK_RECORDS) begin
    for (int k = 0; k < SEGMENTS; k++) begin
      master_base[k]  = stepped_base(master_base[k], error_sum[k], step_base_shift);
      master_slope[k] = stepped_slope(master_slope[k], slope_sum[k], step_slope_shift);
      error_sum[k]    = 0;
      slope_sum[k]    = 0;
    end
    accepted_records = 0;
    complete = 1'b1;
  end
  return error;
endfunction

// ----------------------------------------------------------------------------
// Register fields of the ring node
// ----------------------------------------------------------------------------

// Width of the stored field, 0 for an address that ignores writes
function automatic int field_width(int address, int taps);
  if (address >= REG_TEMP_TABLE && address < REG_TEMP_TABLE + 16) return 12;
  case (address)
    REG_CONTROL:     return 1;
    REG_PRE_C0:      return 10;
    REG_PRE_C1:      return 10;
    REG_PRE_C2:      return 10;
    REG_POST_D0:     return 10;
    REG_POST_D1:     return (taps >= 2) ? 10 : 0;
    REG_POST_D2:     return (taps >= 3) ? 10 : 0;
    REG_STEP:        return 8;
    REG_INTERVAL:    return 16;
    REG_CAPTURE:     return 5;
    REG_KNOT_SELECT: return 6;
    default:         return 0;
  endcase
endfunction

function automatic bit field_signed(int address);
  if (address >= REG_TEMP_TABLE && address < REG_TEMP_TABLE + 16) return 1'b1;
  return address >= REG_PRE_C0 && address <= REG_POST_D2;
endfunction

function automatic int field_reset(int address);
  case (address)
    REG_PRE_C0:   return 256;
    REG_POST_D0:  return 256;
    REG_STEP:     return 'hB5;
    REG_INTERVAL: return 128;
    default:      return 0;
  endcase
endfunction

// Read-back value of a stored field
function automatic int field_read(int address, int stored, int taps);
  int width;
  width = field_width(address, taps);
  if (width == 0) return 0;
  if (field_signed(address)) return sign_extend(stored, width) & 'hFFFF;
  return stored & ((1 << width) - 1);
endfunction

function automatic bit status_address(int address);
  return address == REG_STATUS || address == REG_KNOT_BASE || address == REG_KNOT_SLOPE;
endfunction
