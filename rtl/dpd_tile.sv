// Predistorter filter tile

module dpd_tile
  import dpd_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n_in,
  output logic                                    rst_n_out,
  input  logic [BUS_POSITIONS*SYMBOL_BITS-1:0]    sym_in,
  output logic [EAST_POSITIONS*SYMBOL_BITS-1:0]   sym_out,
  input  logic [BEAT_BITS-1:0]                    kern_in,
  output logic [BEAT_BITS-1:0]                    kern_out,
  input  logic [CONTROL_BITS-1:0]                 ctl_in,
  output logic [CONTROL_BITS-1:0]                 ctl_out,
  input  logic [TILE_INDEX_BITS-1:0]              tile_index,
  input  logic                                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched after synthesis
  input  logic [SCAN_CHAINS-1:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]                  scan_out,
  output logic [PHASES*CODE_BITS-1:0]             dac_code
);

  logic gated_clk;
  logic rst_n;
  logic [CONTROL_BITS-1:0] control;
  logic clock_enable;
  logic [HOLD_BITS-1:0] hold_count;
  logic [TILE_INDEX_BITS-1:0] index;
  logic [WINDOW_POSITIONS*SYMBOL_BITS-1:0] window;
  logic [PHASES-1:0][PHASE_WINDOW_BITS-1:0] aligned_window;
  logic aligned_valid;
  logic aligned_swap;
  logic [COEFS-1:0][COEF_BITS-1:0] coefs;
  logic [TERMS-1:0][FACTORS-1:0][POSITION_BITS-1:0] shadow_positions;

  assign scan_out = '0;

  // Bus registers
  dpd_tile_bus u_bus (
    .clk       (clk),
    .gated_clk (gated_clk),
    .rst_n_in  (rst_n_in),
    .rst_n_out (rst_n_out),
    .sym_in    (sym_in),
    .sym_out   (sym_out),
    .kern_in   (kern_in),
    .kern_out  (kern_out),
    .ctl_in    (ctl_in),
    .ctl_out   (ctl_out),
    .window    (window)
  );

  assign rst_n = rst_n_out;
  assign control = ctl_out;

  // Register the tied tile index, so that its port needs no timing exception
  always_ff @(posedge clk) begin
    index <= tile_index;
  end

  // Hold the clock until the last row has drained to mute codes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (control[CONTROL_WAKE]) begin
      hold_count <= HOLD_BITS'(HOLD_BASE) - HOLD_BITS'(index);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  // Take the reset term from rst_n_in so the enable is high on exactly the cycles where
  // rst_n is low, and every gated flop sees the reset
  always_ff @(posedge clk) begin
    clock_enable <= !rst_n_in || control[CONTROL_WAKE] || hold_count != '0;
  end

  // Tile clock gate
  dpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Row alignment
  dpd_tile_align u_align (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .tile_index    (index),
    .window_in     (window),
    .row_valid_in  (control[CONTROL_ROW_VALID]),
    .swap_in       (control[CONTROL_SWAP]),
    .window_out    (aligned_window),
    .row_valid_out (aligned_valid),
    .swap_out      (aligned_swap)
  );

  // Kernel registers
  dpd_tile_kernel u_kernel (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .beat_data        (kern_out),
    .beat_valid       (control[CONTROL_BEAT_VALID]),
    .beat_index       (control[CONTROL_BEAT +: BEAT_INDEX_BITS]),
    .swap             (aligned_swap),
    .coefs            (coefs),
    .shadow_positions (shadow_positions)
  );

  // Phase pairs
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic [COEFS-1:0][MULTIPLE_BITS-1:0] single;
    logic [COEFS-1:0][MULTIPLE_BITS-1:0] triple;
    logic [TERMS-1:0][FACTORS-1:0][POSITION_BITS-1:0] term_positions;

    dpd_tile_pair u_pair (
      .clk              (gated_clk),
      .rst_n            (rst_n),
      .swap             (aligned_swap),
      .shadow_positions (shadow_positions),
      .coefs            (coefs),
      .single           (single),
      .triple           (triple),
      .term_positions   (term_positions)
    );

    for (genvar member = 0; member < 2; member++) begin : g_phase
      localparam int PHASE = 2 * pair + member;

      dpd_tile_phase u_phase (
        .clk            (gated_clk),
        .rst_n          (rst_n),
        .window         (aligned_window[PHASE]),
        .row_valid      (aligned_valid),
        .term_positions (term_positions),
        .single         (single),
        .triple         (triple),
        .dac_code       (dac_code[PHASE*CODE_BITS +: CODE_BITS])
      );
    end
  end

endmodule
