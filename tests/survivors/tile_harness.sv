// Filter tile against its hold count mutant

`timescale 1ns/1ps

module tile_harness
  import dpd_pkg::*;
;

  localparam int OUT_BITS = 1 + EAST_POSITIONS*SYMBOL_BITS + BEAT_BITS + CONTROL_BITS + SCAN_CHAINS + PHASES*CODE_BITS;

  logic clk = 0;
  logic rst_n_in = 0;
  logic [BUS_POSITIONS*SYMBOL_BITS-1:0] sym_in = '0;
  logic [BEAT_BITS-1:0] kern_in = '0;
  logic [CONTROL_BITS-1:0] ctl_in = '0;
  logic [TILE_INDEX_BITS-1:0] tile_index = '0;
  logic [OUT_BITS-1:0] design_outs, mutant_outs;

`define TILE_PORTS(outs) \
    .clk, .rst_n_in, .rst_n_out(outs[0]), .sym_in, .sym_out(outs[1 +: EAST_POSITIONS*SYMBOL_BITS]), \
    .kern_in, .kern_out(outs[1+EAST_POSITIONS*SYMBOL_BITS +: BEAT_BITS]), \
    .ctl_in, .ctl_out(outs[1+EAST_POSITIONS*SYMBOL_BITS+BEAT_BITS +: CONTROL_BITS]), .tile_index, \
    .scan_en(1'b0), .scan_in('0), .scan_out(outs[1+EAST_POSITIONS*SYMBOL_BITS+BEAT_BITS+CONTROL_BITS +: SCAN_CHAINS]), \
    .dac_code(outs[OUT_BITS-1 -: PHASES*CODE_BITS])

  dpd_tile u_design (`TILE_PORTS(design_outs));
  dpd_tile_mut #(.MUTANT("2")) u_mutant (`TILE_PORTS(mutant_outs));

  // Random numbers
  longint unsigned state = 1;

  function automatic longint unsigned draw();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  initial begin
    int seed = 1;
    int index = 3;
    int cycles = 100000;
    int reset_left = 30;
    longint output_differs, enable_differs, count_differs, wakes, resets;
    realtime first_output = 0.0;
    string role;
    bit passed = 1;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("index=%d", index));
    tile_index = TILE_INDEX_BITS'(index);
    role = index == 3 ? "survivor" : index == 0 ? "control" : "other";
    state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03) ^ 64'(index);
    void'(draw());
    fork
      forever begin
        #0.444 clk = 1;
        #0.445 clk = 0;
      end
    join_none

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #0.001;

      // Compare the ports, the gate enable and the gated clock, which is high 1 ps after an edge it passes
      if (design_outs !== mutant_outs) begin
        if (output_differs == 0) begin
          first_output = $realtime;
          $display("survivors: tile %0d seed %0d: %0.3f ns: the outputs differ", index, seed, $realtime);
        end
        output_differs++;
      end
      if (u_design.clock_enable !== u_mutant.clock_enable || u_design.gated_clk !== u_mutant.gated_clk) enable_differs++;
      if (u_design.hold_count !== u_mutant.hold_count) count_differs++;
      if (u_design.control[CONTROL_WAKE]) wakes++;

      // Hold a reset for 1 to 30 cycles now and then. Wakes come in dense and in sparse stretches, so that the hold
      // count runs out after every gap length.
      if (reset_left > 0) begin
        reset_left--;
      end else if (draw() % 500 == 0) begin
        reset_left = 1 + int'(draw() % 30);
        resets++;
      end
      rst_n_in = reset_left == 0;
      ctl_in = CONTROL_BITS'(draw());
      ctl_in[CONTROL_WAKE] = (draw() % 16) < ((cycle / 64) % 2 == 0 ? 12 : 1);
      for (int word = 0; word < (BUS_POSITIONS*SYMBOL_BITS + 63) / 64; word++)
        sym_in[64*word +: 64] = draw();
      kern_in = BEAT_BITS'(draw());
    end

    // Report and judge this run
    $display("survivors: tile %0d seed %0d: %0d cycles, %0d with a wake, %0d resets", index, seed, cycles, wakes, resets);
    $display("result tile index=%0d role=%s seed=%0d cycles=%0d count_differs=%0d enable_differs=%0d differs=%0d first_ns=%0.3f",
             index, role, seed, cycles, count_differs, enable_differs, output_differs, first_output);
    if (role == "survivor" && (output_differs != 0 || enable_differs != 0)) begin
      $display("FAIL tile %0d seed %0d: survivor 2 differs at the outputs at %0d edges and in the clock gate at %0d",
               index, seed, output_differs, enable_differs);
      passed = 0;
    end
    if (role == "survivor" && count_differs == 0) begin
      $display("FAIL tile %0d seed %0d: the hold count never differs, so the run shows nothing for survivor 2", index, seed);
      passed = 0;
    end
    if (role == "control" && output_differs == 0) begin
      $display("FAIL tile %0d seed %0d: the control does not differ at the outputs", index, seed);
      passed = 0;
    end
    $display("survivors: tile %0d seed %0d %s", index, seed, passed ? "passed" : "FAILED");
    $finish;
  end

endmodule
