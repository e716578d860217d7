// Catamarca-WGA shared sizes
package wga_pkg;

  // array shape
  localparam int LANES = 4;
  localparam int TILE_ROWS = 3;
  localparam int TILE_COLS = 4;
  localparam int STEPS = 4;

  // number formats
  localparam int BF16_W = 16;
  localparam int FP32_W = 32;
  localparam int LABEL_W = 17;

  // west stream record
  localparam int BEAT_W = 192;
  localparam int BEATS = 4;

  // tile boundary buses
  localparam int G_W = BF16_W * LANES;
  localparam int H_W = BF16_W * TILE_COLS;
  localparam int CTL_W = 5;
  localparam int DRAIN_W = FP32_W + 1;
  localparam int TILE_CHAINS = 4;

  // token control bits
  localparam int CTL_VALID = 0;
  localparam int CTL_STEP_LO = 1;
  localparam int CTL_STEP_HI = 2;
  localparam int CTL_FIRST = 3;
  localparam int CTL_LAST = 4;

  // drain shape
  localparam int SLICE_WORDS = TILE_COLS * LANES * STEPS;

  // top scan chains
  localparam int SCAN_CHAINS = 16;

endpackage
