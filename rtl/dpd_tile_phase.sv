// Filter phase

module dpd_tile_phase
  import dpd_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic [TAPS-1:0][SYMBOL_BITS-1:0]                  window,
  input  logic                                              row_valid,
  input  logic [TERMS-1:0][FACTORS-1:0][POSITION_BITS-1:0]  term_positions,
  input  logic [COEFS-1:0][MULTIPLE_BITS-1:0]               single,
  input  logic [COEFS-1:0][MULTIPLE_BITS-1:0]               triple,
  output logic [CODE_BITS-1:0]                              dac_code
);

  // Rows: bias, one per tap, two per term, and one bit per term for the x9 sign
  localparam int ROWS = 1 + TAPS + 3 * TERMS;
  localparam int ROUNDED_BITS = SUM_BITS - FRACTION_BITS;
  localparam logic [CODE_BITS-1:0] MUTE_CODE = CODE_BITS'(1 << (CODE_BITS - 1));

  // Rows are sign-extended by flipping their top bit, the bias row adds back the offsets
  localparam logic [MULTIPLE_BITS-1:0] FLIP = MULTIPLE_BITS'(1 << (MULTIPLE_BITS - 1));
  localparam int BIAS_VALUE = (1 << (FRACTION_BITS - 1))
                            - COEFS * (1 << (MULTIPLE_BITS - 1))
                            - TERMS * (1 << (MULTIPLE_BITS - 1 + NINE_SHIFT));
  localparam logic [SUM_BITS-1:0] BIAS = SUM_BITS'(BIAS_VALUE);

  // Stage registers after the first level and after the last one
  localparam int FIRST_CUT = 1;

  // Rows left after each level of 3:2 compression
  function automatic int rows_after(int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int tree_depth();
    int depth;
    depth = 0;
    while (rows_after(depth) > 2) begin
      depth++;
    end
    return depth;
  endfunction

  // Tap negation bits still waiting for a free carry-row slot. Slots are used only after
  // the first stage register, because a raw sign bit registered there would be equal to
  // one of the neighbouring phase and synthesis would share the flop.
  function automatic int signs_pending(int level);
    int pending;
    pending = TAPS - 1;
    for (int step = FIRST_CUT; step < level; step++) begin
      pending -= rows_after(step) / 3;
    end
    return pending < 0 ? 0 : pending;
  endfunction

  localparam int LEVELS = tree_depth();
  localparam int SECOND_CUT = LEVELS;

  logic [TAPS-1:0] symbol_negative;
  logic [TAPS-1:0] symbol_triple;
  logic [TAPS-1:0] tap_negate;
  logic [ROWS-1:0][SUM_BITS-1:0] operands;

  // Decode window symbols
  for (genvar position = 0; position < TAPS; position++) begin : g_symbol
    assign symbol_negative[position] = ~window[position][1];
    assign symbol_triple[position] = ~window[position][0];
  end

  // Select linear tap multiples
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic [MULTIPLE_BITS-1:0] multiple;
    logic [MULTIPLE_BITS-1:0] operand;

    assign multiple = symbol_triple[tap] ? triple[tap] : single[tap];
    assign tap_negate[tap] = symbol_negative[tap];
    assign operand = multiple ^ {MULTIPLE_BITS{tap_negate[tap]}} ^ FLIP;
    assign operands[1+tap] = SUM_BITS'(operand);
  end

  // Select product term multiples, x9 and x27 as an extra row shifted by three
  for (genvar term = 0; term < TERMS; term++) begin : g_term
    localparam int COEF = TAPS + term;

    logic [1:0] present;
    logic [FACTORS-1:0] negative;
    logic [FACTORS-1:0] factor_triple;
    logic live;
    logic odd;
    logic nine;
    logic negate;
    logic [MULTIPLE_BITS-1:0] multiple;
    logic [MULTIPLE_BITS-1:0] signed_multiple;
    logic [MULTIPLE_BITS-1:0] upper;

    for (genvar factor = 0; factor < FACTORS; factor++) begin : g_factor
      logic [TAPS-1:0] hit;

      for (genvar position = 0; position < TAPS; position++) begin : g_hit
        assign hit[position] = term_positions[term][factor] == POSITION_BITS'(position);
      end

      if (factor < 2) begin : g_present
        assign present[factor] = |hit;
      end

      assign negative[factor] = |(hit & symbol_negative);
      assign factor_triple[factor] = |(hit & symbol_triple);
    end

    // An absent third factor reads as +1, an absent first or second clears the term.
    // The magnitude is 3 to the count of triple factors: x3 when the count is odd, plus
    // the same value shifted by three when it is two or more.
    assign live = present[0] & present[1];
    assign odd = ^factor_triple;
    assign nine = (factor_triple[0] & factor_triple[1])
                | (factor_triple[0] & factor_triple[2])
                | (factor_triple[1] & factor_triple[2]);
    assign negate = ^negative;

    assign multiple = live ? (odd ? triple[COEF] : single[COEF]) : '0;

    // Negate by inverting, the +1 of the x1 row rides in the empty low bits of the x8 row
    // and the +8 of the x8 row is a row of its own
    assign signed_multiple = multiple ^ {MULTIPLE_BITS{negate}};
    assign upper = signed_multiple & {MULTIPLE_BITS{nine}};
    assign operands[1+TAPS+term] = SUM_BITS'(signed_multiple ^ FLIP);
    assign operands[1+TAPS+TERMS+term] = SUM_BITS'({upper ^ FLIP, {(NINE_SHIFT-1){1'b0}}, negate});
    assign operands[1+TAPS+2*TERMS+term] = SUM_BITS'({nine & negate, {NINE_SHIFT{1'b0}}});
  end

  assign operands[0] = BIAS | SUM_BITS'(tap_negate[0]);

  // Reduce the rows, registering after the cut levels
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int PENDING = signs_pending(level);
    localparam bit CUT = level == FIRST_CUT || level == SECOND_CUT;

    logic [COUNT-1:0][SUM_BITS-1:0] rows_next;
    logic [COUNT-1:0][SUM_BITS-1:0] rows;
    logic valid_next;
    logic valid;

    if (level == 0) begin : g_load
      assign rows_next = operands;
      assign valid_next = row_valid;
    end else begin : g_compress
      localparam int INPUTS = rows_after(level - 1);
      localparam int GROUPS = INPUTS / 3;
      localparam int WAITING = level > FIRST_CUT ? signs_pending(level - 1) : 0;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [SUM_BITS-1:0] first;
        logic [SUM_BITS-1:0] second;
        logic [SUM_BITS-1:0] third;
        logic [SUM_BITS-2:0] majority;
        logic slot;

        assign first = g_level[level-1].rows[3*group];
        assign second = g_level[level-1].rows[3*group+1];
        assign third = g_level[level-1].rows[3*group+2];
        assign majority = (first[SUM_BITS-2:0] & second[SUM_BITS-2:0])
                        | (first[SUM_BITS-2:0] & third[SUM_BITS-2:0])
                        | (second[SUM_BITS-2:0] & third[SUM_BITS-2:0]);

        // A carry row has a free low bit, which takes a waiting tap sign
        if (group < WAITING) begin : g_slot
          assign slot = g_level[level-1].g_signs.signs[group];
        end else begin : g_empty
          assign slot = 1'b0;
        end

        assign rows_next[2*group] = first ^ second ^ third;
        assign rows_next[2*group+1] = {majority, slot};
      end

      for (genvar row = 0; row < INPUTS % 3; row++) begin : g_pass
        assign rows_next[2*GROUPS+row] = g_level[level-1].rows[3*GROUPS+row];
      end

      assign valid_next = g_level[level-1].valid;
    end

    if (PENDING > 0) begin : g_signs
      logic [PENDING-1:0] signs_next;
      logic [PENDING-1:0] signs;

      if (level == 0) begin : g_load
        assign signs_next = tap_negate[TAPS-1:1];
      end else begin : g_carry
        assign signs_next = g_level[level-1].g_signs.signs[signs_pending(level-1)-1 -: PENDING];
      end

      if (CUT) begin : g_register
        (* keep *)
        always_ff @(posedge clk) begin
          signs <= signs_next;
        end
      end else begin : g_wire
        assign signs = signs_next;
      end
    end

    if (CUT) begin : g_register
      always_ff @(posedge clk) begin
        rows <= rows_next;
      end

      // Keep every phase's own flag so synthesis does not share it between phases
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= valid_next;
        end
      end
    end else begin : g_wire
      assign rows = rows_next;
      assign valid = valid_next;
    end
  end

  logic [ROUNDED_BITS-1:0] rounded_next;
  logic [ROUNDED_BITS-1:0] rounded;
  logic rounded_valid;
  logic [ROUNDED_BITS-CODE_BITS:0] high;
  logic in_range;
  logic [CODE_BITS-1:0] offset_code;
  logic [CODE_BITS-1:0] clipped_code;
  logic [CODE_BITS-1:0] code;

  // Add the last two rows and drop the fraction
  assign rounded_next = ROUNDED_BITS'((g_level[LEVELS].rows[0] + g_level[LEVELS].rows[1]) >> FRACTION_BITS);

  always_ff @(posedge clk) begin
    rounded <= rounded_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= g_level[LEVELS].valid;
    end
  end

  // Saturate and offset
  assign high = rounded[ROUNDED_BITS-1:CODE_BITS-1];
  assign in_range = &high || !(|high);
  assign offset_code = {~rounded[CODE_BITS-1], rounded[CODE_BITS-2:0]};
  assign clipped_code = rounded[ROUNDED_BITS-1] ? '0 : '1;
  assign code = in_range ? offset_code : clipped_code;

  // Mute invalid rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dac_code <= MUTE_CODE;
    end else begin
      dac_code <= rounded_valid ? code : MUTE_CODE;
    end
  end

endmodule
