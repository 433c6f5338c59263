// Coefficient multiples and active term positions for a phase pair

// Keep the hierarchy so synthesis does not merge the six identical copies, each of which
// is placed next to its own two phases
(* keep_hierarchy *)
module dpd_tile_pair
  import dpd_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic                                               swap,
  input  logic [TERMS-1:0][FACTORS-1:0][POSITION_BITS-1:0]   shadow_positions,
  input  logic [COEFS-1:0][COEF_BITS-1:0]                    coefs,
  output logic [COEFS-1:0][MULTIPLE_BITS-1:0]                single,
  output logic [COEFS-1:0][MULTIPLE_BITS-1:0]                triple,
  output logic [TERMS-1:0][FACTORS-1:0][POSITION_BITS-1:0]   term_positions
);

  for (genvar coef = 0; coef < COEFS; coef++) begin : g_coef
    logic signed [MULTIPLE_BITS-1:0] extended;

    assign extended = MULTIPLE_BITS'(signed'(coefs[coef]));
    assign single[coef] = extended;
    assign triple[coef] = (extended <<< 1) + extended;
  end

  // Active term positions of this pair, swapped in with the kernel's active set. Every
  // term decode of both phases reads them; one set in the kernel registers reached the far
  // pairs through chains of five load buffers across the tile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_positions <= '0;
    end else if (swap) begin
      term_positions <= shadow_positions;
    end
  end

endmodule
