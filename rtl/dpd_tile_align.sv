// Row alignment line

module dpd_tile_align
  import dpd_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic [TILE_INDEX_BITS-1:0]                 tile_index,
  input  logic [WINDOW_POSITIONS*SYMBOL_BITS-1:0]    window_in,
  input  logic                                       row_valid_in,
  input  logic                                       swap_in,
  output logic [PAIRS-1:0][PAIR_WINDOW_BITS-1:0]           window_out,
  output logic                                       row_valid_out,
  output logic                                       swap_out
);

  localparam int LAST = ALIGN_DEPTH - 1;

  logic [WINDOW_POSITIONS*SYMBOL_BITS-1:0] window_line [LAST];
  logic [ALIGN_DEPTH-1:0] row_valid_line;
  logic [ALIGN_DEPTH-1:0] swap_line;
  logic [ALIGN_DEPTH-1:0] entry;

  // Rows enter the line tile_index stages from its start and leave at its end, so the
  // output is a register and only tile 7 bypasses the line
  for (genvar stage = 0; stage < ALIGN_DEPTH; stage++) begin : g_entry
    assign entry[stage] = tile_index == TILE_INDEX_BITS'(stage);
  end

  // Shift symbols
  always_ff @(posedge clk) begin
    window_line[0] <= window_in;
    for (int stage = 1; stage < LAST; stage++) begin
      window_line[stage] <= entry[stage] ? window_in : window_line[stage-1];
    end
  end

  // Copy the last stage once for each pair of phases, so that every copy drives
  // only its own two stripes. Each window bit feeds up to nine phases, and one
  // shared register needed a 300 ps buffer chain to reach them all.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_copy
    (* keep *) logic [PAIR_WINDOW_BITS-1:0] window_last;

    always_ff @(posedge clk) begin
      window_last <= entry[LAST] ? window_in[2*pair*SYMBOL_BITS +: PAIR_WINDOW_BITS]
                                 : window_line[LAST-1][2*pair*SYMBOL_BITS +: PAIR_WINDOW_BITS];
    end

    // Tap the copy, or the input register in the last tile
    assign window_out[pair] = tile_index == TILE_INDEX_BITS'(ALIGN_DEPTH) ? window_in[2*pair*SYMBOL_BITS +: PAIR_WINDOW_BITS]
                                                                       : window_last;
  end

  // Shift row flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_line <= '0;
      swap_line <= '0;
    end else begin
      row_valid_line <= (entry & {ALIGN_DEPTH{row_valid_in}}) | (~entry & {row_valid_line[ALIGN_DEPTH-2:0], row_valid_in});
      swap_line <= (entry & {ALIGN_DEPTH{swap_in}}) | (~entry & {swap_line[ALIGN_DEPTH-2:0], swap_in});
    end
  end

  // Tap the line end, or the input register in the last tile
  assign row_valid_out = tile_index == TILE_INDEX_BITS'(ALIGN_DEPTH) ? row_valid_in : row_valid_line[ALIGN_DEPTH-1];
  assign swap_out = tile_index == TILE_INDEX_BITS'(ALIGN_DEPTH) ? swap_in : swap_line[ALIGN_DEPTH-1];

endmodule
