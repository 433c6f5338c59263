// Tile kernel registers

module dpd_tile_kernel
  import dpd_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic [BEAT_BITS-1:0]                               beat_data,
  input  logic                                               beat_valid,
  input  logic [BEAT_INDEX_BITS-1:0]                         beat_index,
  input  logic                                               swap,
  output logic [COEFS-1:0][COEF_BITS-1:0]                    coefs,
  output logic [TERMS-1:0][FACTORS-1:0][POSITION_BITS-1:0]   shadow_positions
);

  logic [KERNEL_BITS-1:0] shadow;
  logic [KERNEL_BITS-1:0] active;

  // Load beats into the shadow set
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      for (int index = 0; index < KERNEL_BITS; index++) begin
        if (beat_index == BEAT_INDEX_BITS'(index / BEAT_BITS)) begin
          shadow[index] <= beat_data[index % BEAT_BITS];
        end
      end
    end
  end

  // Swap in the shadow set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
    end else if (swap) begin
      active <= shadow;
    end
  end

  // Unpack the active coefficients, taps first, and the loaded positions. Each phase pair
  // keeps its own active copy of the positions (dpd_tile_pair), so the position bits of
  // the active set here have no load.
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    assign coefs[tap] = active[tap*COEF_BITS +: COEF_BITS];
  end

  for (genvar term = 0; term < TERMS; term++) begin : g_term
    localparam int BASE = TERM_BASE + term * TERM_BITS;

    assign coefs[TAPS+term] = active[BASE +: COEF_BITS];

    for (genvar factor = 0; factor < FACTORS; factor++) begin : g_factor
      assign shadow_positions[term][factor] = shadow[BASE + COEF_BITS + factor*POSITION_BITS +: POSITION_BITS];
    end
  end

endmodule
