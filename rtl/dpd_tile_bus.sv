// Tile bus registers

module dpd_tile_bus
  import dpd_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       gated_clk,
  input  logic                                       rst_n_in,
  output logic                                       rst_n_out,
  input  logic [BUS_POSITIONS*SYMBOL_BITS-1:0]       sym_in,
  output logic [EAST_POSITIONS*SYMBOL_BITS-1:0]      sym_out,
  input  logic [BEAT_BITS-1:0]                       kern_in,
  output logic [BEAT_BITS-1:0]                       kern_out,
  input  logic [CONTROL_BITS-1:0]                    ctl_in,
  output logic [CONTROL_BITS-1:0]                    ctl_out,
  output logic [WINDOW_POSITIONS*SYMBOL_BITS-1:0]    window
);

  logic [BUS_POSITIONS*SYMBOL_BITS-1:0] symbols;

  // Reset and control hop on the free-running clock
  always_ff @(posedge clk) begin
    rst_n_out <= rst_n_in;
    ctl_out <= ctl_in;
  end

  // Symbol and kernel hop on the tile clock
  always_ff @(posedge gated_clk) begin
    symbols <= sym_in;
    kern_out <= kern_in;
  end

  // Split the symbol register east and local
  assign sym_out = symbols[EAST_OFFSET*SYMBOL_BITS +: EAST_POSITIONS*SYMBOL_BITS];
  assign window = symbols[0 +: WINDOW_POSITIONS*SYMBOL_BITS];

endmodule
