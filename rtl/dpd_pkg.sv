// Predistorter constants

package dpd_pkg;

  // Kernel size, tuned against the tile cell budget (6..14)
  localparam int TERMS = 6;

  // Stream and row geometry
  localparam int TAPS = 9;
  localparam int PHASES = 12;
  localparam int PAIRS = PHASES / 2;
  localparam int TILES = 8;
  localparam int SYMBOL_BITS = 2;
  localparam int BUS_POSITIONS = 104;
  localparam int EAST_POSITIONS = 92;
  localparam int EAST_OFFSET = BUS_POSITIONS - EAST_POSITIONS;
  localparam int WINDOW_POSITIONS = PHASES + TAPS - 1;
  localparam int PHASE_WINDOW_BITS = TAPS * SYMBOL_BITS;
  localparam int CODE_BITS = 8;
  localparam int SCAN_CHAINS = 8;

  // Kernel set layout
  localparam int COEF_BITS = 10;
  localparam int FRACTION_BITS = 6;
  localparam int POSITION_BITS = 4;
  localparam int FACTORS = 3;
  localparam int TERM_BITS = COEF_BITS + FACTORS * POSITION_BITS;
  localparam int TERM_BASE = TAPS * COEF_BITS;
  localparam int KERNEL_BITS = TERM_BASE + TERMS * TERM_BITS;
  localparam int BEATS = 8;
  localparam int BEAT_BITS = 64;
  localparam int BEAT_INDEX_BITS = $clog2(BEATS);

  // Control bus fields
  localparam int CONTROL_BITS = 7;
  localparam int CONTROL_ROW_VALID = 0;
  localparam int CONTROL_SWAP = 1;
  localparam int CONTROL_BEAT_VALID = 2;
  localparam int CONTROL_BEAT = 3;
  localparam int CONTROL_WAKE = 6;

  // Row alignment and clock hold
  localparam int ALIGN_DEPTH = TILES;
  localparam int TILE_INDEX_BITS = $clog2(TILES);
  localparam int HOLD_BITS = 4;

  // Loading HOLD_BASE - tile_index keeps the gated clock running for 13 - tile_index
  // edges after the last wake cycle, enough for a mute row to reach the DAC registers
  localparam int HOLD_BASE = 11;

  // Coefficient multiples (x1 and x3, x9 is added as a second row)
  localparam int COEFS = TAPS + TERMS;
  localparam int MULTIPLE_BITS = COEF_BITS + 2;
  localparam int NINE_SHIFT = 3;

  // Width of the exact sum, rounding offset included
  function automatic int sum_width();
    int bound;
    bound = (TAPS * 3 + TERMS * 27) * (1 << (COEF_BITS - 1)) + (1 << (FRACTION_BITS - 1));
    return $clog2(bound + 1) + 1;
  endfunction

  localparam int SUM_BITS = sum_width();

endpackage
