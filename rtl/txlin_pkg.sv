// ============================================================================
// txlin_pkg.sv          Shared widths and constants of the linearizer
// ============================================================================

package txlin_pkg;

  // Lane geometry
  localparam int SAMPLES      = 24;
  localparam int LEVEL_W      = 2;
  localparam int SYMBOLS_W    = SAMPLES * LEVEL_W;
  localparam int CODE_W       = 8;
  localparam int CODES_W      = SAMPLES * CODE_W;
  localparam int SCAN_CHAINS  = 16;

  // Datapath formats
  localparam int COEF_W       = 10;
  localparam int TERM_W       = 12;
  localparam int PRE_TERMS_W  = 3 * 4 * TERM_W;
  localparam int SUM_W        = 14;
  localparam int BIAS_W       = 12;
  localparam int POS_W        = 12;
  localparam int SPLINE_W     = 12;
  localparam int BASE_W       = 12;
  localparam int SLOPE_W      = 11;
  localparam int FRAC_W       = 6;
  localparam int SEGMENT_W    = BASE_W + SLOPE_W;
  localparam int POST_COEF_W  = 3 * COEF_W;
  localparam int SPLINE_MID   = 2048;
  localparam int CODE_EDGE    = 8;

  // Knot memory
  localparam int WORDS        = 32;
  localparam int ADDR_W       = 5;
  localparam int WORD_W       = 2 * SEGMENT_W;
  localparam int SEGMENTS     = 2 * WORDS;
  localparam int SEG_SEL_W    = 6;

  // Crossing payloads
  localparam int INTERVAL_W   = 16;
  localparam int SAMPLE_SEL_W = 5;
  localparam int CFG_CORE_W   = SAMPLE_SEL_W + INTERVAL_W + BIAS_W + 3 * COEF_W + 3 * COEF_W;
  localparam int STEP_W       = 4;
  localparam int CFG_MON_W    = SEG_SEL_W + 2 * STEP_W + 1;
  localparam int TEMP_INDEX_W = 4;
  localparam int BLOCKS_W     = 8;
  localparam int STATUS_W     = SLOPE_W + BASE_W + BLOCKS_W + 1 + TEMP_INDEX_W;
  localparam int KNOT_XFER_W  = ADDR_W + WORD_W;

  // Monitor interface
  localparam int MON_CODE_W   = 12;
  localparam int MON_TEMP_W   = 10;

  // Ring
  localparam int RING_W       = 8;

endpackage
