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
  output logic [PHASES-1:0][PHASE_WINDOW_BITS-1:0]   window_out,
  output logic                                       row_valid_out,
  output logic                                       swap_out
);

  localparam int LAST = ALIGN_DEPTH - 1;

  logic [WINDOW_POSITIONS*SYMBOL_BITS-1:0] window_line [LAST];
  logic [ALIGN_DEPTH-1:0] row_valid_line;
  logic [ALIGN_DEPTH-1:0] swap_line;
  logic [ALIGN_DEPTH-1:0] entry;

  // Rows enter the line tile_index stages from its start and all leave its last
  // stage, so the window reaches the phases straight from registers in every tile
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

  // Copy the last stage once for each phase, so that every copy drives only its
  // own stripe. Each window bit feeds up to nine phases, and one shared register
  // needed a chain of buffers 300 ps long to reach them all.
  for (genvar phase = 0; phase < PHASES; phase++) begin : g_copy
    logic [PHASE_WINDOW_BITS-1:0] window_last;

    // Keep each copy, which synthesis would otherwise merge with its equals
    (* keep *)
    always_ff @(posedge clk) begin
      window_last <= entry[LAST] ? window_in[phase*SYMBOL_BITS +: PHASE_WINDOW_BITS]
                                 : window_line[LAST-1][phase*SYMBOL_BITS +: PHASE_WINDOW_BITS];
    end

    assign window_out[phase] = window_last;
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

  // Tap the line end
  assign row_valid_out = row_valid_line[LAST];
  assign swap_out = swap_line[LAST];

endmodule
