// Resampler sizes

package resampler_pkg;

  // Sizing parameter
  localparam int LANES_PER_TILE = 5;

  // Derived sizes
  localparam int TILES = 8;
  localparam int SAMPLES = TILES * LANES_PER_TILE;
  localparam int ROWS = 32;
  localparam int TRIBUTARIES = 4;
  localparam int IN_BITS = 8;
  localparam int OUT_BITS = 10;
  localparam int SAMPLE_BITS = TRIBUTARIES * IN_BITS;
  localparam int RESULT_BITS = TRIBUTARIES * OUT_BITS;
  localparam int WORD_BITS = SAMPLES * RESULT_BITS;

  // Phase arithmetic in units of 2^-24 samples
  localparam int FRACTION_BITS = 24;
  localparam int MU_BITS = 6;
  localparam int STEP_BITS = 24;
  localparam int CORRECTION_BITS = 16;
  localparam logic [STEP_BITS-1:0] STEP_LIMIT = 24'h555555;

  // Window of W = ceil((L - 1) s_max) + 4 samples, with s_max just above 4/3
  localparam int WINDOW = (LANES_PER_TILE - 1) * 4 / 3 + 5;
  localparam int OFFSET_BITS = $clog2(WINDOW - 3);
  localparam int INDEX_BITS = $clog2(SAMPLES);
  localparam int POSITION_BITS = FRACTION_BITS + $clog2(SAMPLES) + 1;

  // Tile pipeline from the feeder register to the tile output register
  localparam int TILE_STAGES = 6;

  // Scan chains
  localparam int TILE_SCAN_CHAINS = 2;
  localparam int CORE_SCAN_CHAINS = 16;
  localparam int SCAN_CHAINS = CORE_SCAN_CHAINS + 1;

endpackage
