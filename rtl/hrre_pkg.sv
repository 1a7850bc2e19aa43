// ============================================================================
// hrre_pkg.sv
// Renderer sizes, number formats and stage shifts
// ============================================================================

package hrre_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int TAPS       = 5;
  localparam int HALO       = (TAPS - 1) / 2;
  localparam int TILE_SIZE  = 128;
  localparam int OUT_SIZE   = TILE_SIZE + 1 - TAPS;
  localparam int TERMS      = 12;
  localparam int GROUPS     = 6;
  localparam int COEFS      = 2 * TAPS;
  localparam int LB_ROWS    = TAPS - 1;

  // ---------------------------------------------------------------- formats
  localparam int PIXEL_W    = 8;
  localparam int COEF_W     = 10;
  localparam int ROW_W      = 14;
  localparam int COL_W      = 16;
  localparam int GSUM_W     = 18;
  localparam int MAG_W      = 24;
  localparam int WPROD_W    = 20;
  localparam int WEIGHT_W   = 12;
  localparam int OUT_W      = 16;
  localparam int ASSIGN_W   = 3;

  // ---------------------------------------------------------------- shifts
  localparam int ROW_SHIFT  = 4;
  localparam int COL_SHIFT  = 7;
  localparam int MAG_SHIFT  = 10;
  localparam int WPROD_SHIFT = 13;
  localparam int OUT_SHIFT  = 2;

  // ---------------------------------------------------------------- line buffer
  localparam int LB_ADDR_W  = 7;
  localparam int LB_DATA_W  = LB_ROWS * 2 * ROW_W;
  localparam int RAM_DATA_W = 64;

  // ---------------------------------------------------------------- configuration
  localparam int CFG_ADDR_W = 6;
  localparam int TARGET_COL = 6'h10;
  localparam int TARGET_WEIGHT = 6'h20;
  localparam int TARGET_ASSIGN = 6'h21;

  // ---------------------------------------------------------------- latency
  localparam int LATENCY    = 23;
  localparam int RESET_MIN_CYCLES = 4;

endpackage
