// Coefficient multiples for a phase pair

// Keep the hierarchy so synthesis does not merge the six identical copies, each of which
// is placed next to its own two phases
(* keep_hierarchy *)
module dpd_tile_pair
  import dpd_pkg::*;
(
  input  logic [COEFS-1:0][COEF_BITS-1:0]       coefs,
  output logic [COEFS-1:0][MULTIPLE_BITS-1:0]   single,
  output logic [COEFS-1:0][MULTIPLE_BITS-1:0]   triple
);

  for (genvar coef = 0; coef < COEFS; coef++) begin : g_coef
    logic signed [MULTIPLE_BITS-1:0] extended;

    assign extended = MULTIPLE_BITS'(signed'(coefs[coef]));
    assign single[coef] = extended;
    assign triple[coef] = (extended <<< 1) + extended;
  end

endmodule
