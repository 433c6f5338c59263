// Register port against its mutants

`timescale 1ns/1ps

module regs_copy #(
  parameter string MUTANT = ""
) (
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         core_rst_n_reg,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_rst_n_core,
  input  logic [119:0] core_state,
  output logic [537:0] outs
);

  logic [31:0] prdata;
  logic pready, pslverr;
  logic access_pending, start, stop, arm, disarm, bank_write, passes_write, select_write, memory_write;
  logic [1:0] length_write, mark_write, pattern_write, kernel_write;
  logic [7:0] write_value, pattern_row;
  logic marker_enable_value;
  logic [15:0] passes_value;
  logic [191:0] pattern_data;
  logic [5:0] kernel_word;
  logic [255:0] kernel_data;

  logic playing, armed, play_bank, bank_pending, stop_pending, burst_stop, kernel_pending, kernel_memory;
  logic [7:0] length_a, length_b;
  logic [15:0] passes, played;
  logic [4:0] kernel_select, kernel_set;
  logic [31:0] mark_0, mark_1;

  assign {playing, armed, play_bank, bank_pending, stop_pending, burst_stop, kernel_pending, kernel_memory,
          length_a, length_b, passes, played, kernel_select, kernel_set, mark_0, mark_1} = core_state[117:0];

  // Take the design itself when no mutant is named
  if (MUTANT == "") begin : g_design
    dpd_regs u (
      .reg_clk, .reg_rst_n, .core_rst_n_reg, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
      .apb_prdata(prdata), .apb_pready(pready), .apb_pslverr(pslverr),
      .clk, .rst_n, .reg_rst_n_core,
      .playing, .armed, .play_bank, .bank_pending, .stop_pending, .burst_stop, .length_a, .length_b,
      .passes, .played, .kernel_pending, .kernel_memory, .kernel_select, .kernel_set, .mark_0, .mark_1,
      .access_pending, .start, .stop, .arm, .disarm, .bank_write, .length_write, .passes_write,
      .select_write, .memory_write, .mark_write, .write_value, .marker_enable_value, .passes_value,
      .pattern_write, .pattern_row, .pattern_data, .kernel_write, .kernel_word, .kernel_data);
  end else begin : g_mutant
    dpd_regs_mut #(.MUTANT(MUTANT)) u (
      .reg_clk, .reg_rst_n, .core_rst_n_reg, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
      .apb_prdata(prdata), .apb_pready(pready), .apb_pslverr(pslverr),
      .clk, .rst_n, .reg_rst_n_core,
      .playing, .armed, .play_bank, .bank_pending, .stop_pending, .burst_stop, .length_a, .length_b,
      .passes, .played, .kernel_pending, .kernel_memory, .kernel_select, .kernel_set, .mark_0, .mark_1,
      .access_pending, .start, .stop, .arm, .disarm, .bank_write, .length_write, .passes_write,
      .select_write, .memory_write, .mark_write, .write_value, .marker_enable_value, .passes_value,
      .pattern_write, .pattern_row, .pattern_data, .kernel_write, .kernel_word, .kernel_data);
  end

  assign outs = {prdata, pready, pslverr, access_pending, start, stop, arm, disarm, bank_write, length_write,
                 passes_write, select_write, memory_write, mark_write, write_value, marker_enable_value,
                 passes_value, pattern_write, pattern_row, pattern_data, kernel_write, kernel_word, kernel_data};

endmodule

module regs_harness;

  localparam int COPIES = 5;
  localparam int OUT_BITS = 538;
  localparam string NAMES [COPIES] = '{"design", "control", "92", "96", "106"};
  localparam int MUT_CONTROL = 1;
  localparam int MUT_92 = 2;
  localparam int MUT_96 = 3;

  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [119:0] core_state = '0;

  logic core_rst_n, core_rst_n_reg, reg_rst_n_sync, reg_rst_n_core;
  logic [OUT_BITS-1:0] outs [COPIES];

  // Synchronize the resets as dpd_top does
  dpd_sync u_core_reset (.clk(clk), .d(rst_n), .q(core_rst_n));
  dpd_sync u_core_reset_to_reg (.clk(reg_clk), .d(rst_n), .q(core_rst_n_reg));
  dpd_sync u_reg_reset (.clk(reg_clk), .d(reg_rst_n), .q(reg_rst_n_sync));
  dpd_sync u_reg_reset_to_core (.clk(clk), .d(reg_rst_n), .q(reg_rst_n_core));

`define REGS_COPY(index, name) \
  regs_copy #(.MUTANT(name)) u_copy_``index ( \
    .reg_clk, .reg_rst_n(reg_rst_n_sync), .core_rst_n_reg, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, \
    .apb_pwdata, .clk, .rst_n(core_rst_n), .reg_rst_n_core, .core_state, .outs(outs[index]));

  `REGS_COPY(0, "")
  `REGS_COPY(1, "control")
  `REGS_COPY(2, "92")
  `REGS_COPY(3, "96")
  `REGS_COPY(4, "106")

  // Random numbers
  longint unsigned state = 1;

  function automatic longint unsigned draw();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(draw() % longint'(high - low + 1));
  endfunction

  function automatic real fraction_ns();
    return pick(0, 999) / 1000.0;
  endfunction

  // Settings and figures
  bit short_resets;
  real run_us = 1000.0;
  longint differs [COPIES];
  realtime first_difference [COPIES];
  longint launch_design, launch_96;
  longint write_differs_92, write_differs_106, toggle_differs_96;
  longint refusals_in_reset, accesses, accesses_after_reset, timeouts, core_resets, reg_resets, short_reg_resets;
  logic pready_seen;

  // Run clk at 0.889 ns and reg_clk at 4 ns from random phases. The two never lock, so every phase comes up.
  initial begin
    #(pick(1, 888) / 1000.0);
    forever begin
      #0.444 clk = 1;
      #0.445 clk = 0;
    end
  end

  initial begin
    #(pick(1, 3999) / 1000.0);
    forever begin
      #2.0 reg_clk = 1;
      #2.0 reg_clk = 0;
    end
  end

  // Drive the core's status at random at every clk edge
  always @(posedge clk) begin
    core_state <= 120'({draw(), draw()});
  end

  // Compare every output 1 ps after each edge of either clock
  task automatic compare();
    for (int copy = 1; copy < COPIES; copy++) begin
      if (outs[copy] !== outs[0]) begin
        if (differs[copy] == 0) begin
          first_difference[copy] = $realtime;
          $display("survivors: %0.3f ns: mutant %s differs from the design", $realtime, NAMES[copy]);
        end
        differs[copy]++;
      end
    end
  endtask

  always @(posedge clk) begin
    #0.001;
    compare();
  end

  always @(posedge reg_clk) begin
    #0.001;
    compare();
  end

  // Count what the mutations touch inside the port
  always @(posedge reg_clk) begin
    if (u_copy_0.g_design.u.port_state == 2'd1) launch_design++;
    if (u_copy_3.g_mutant.u.port_state == 2'd1) launch_96++;
    if (u_copy_2.g_mutant.u.request_write !== u_copy_0.g_design.u.request_write) write_differs_92++;
    if (u_copy_4.g_mutant.u.request_write !== u_copy_0.g_design.u.request_write) write_differs_106++;
    if (u_copy_3.g_mutant.u.request_toggle !== u_copy_0.g_design.u.request_toggle) toggle_differs_96++;
    if (reg_rst_n_sync && u_copy_0.g_design.u.port_state == 2'd0 && apb_psel && u_copy_0.g_design.u.core_access
        && !core_rst_n_reg)
      refusals_in_reset++;
  end

  // Sample pready at the falling edge, where it is stable, so that the master sees the value of the next rising edge
  always @(negedge reg_clk) begin
    pready_seen <= outs[0][OUT_BITS-33];
  end

  // Addresses that need the core, some that do not, and any other
  function automatic logic [15:0] pick_address();
    case (pick(0, 11))
      0: return 16'h0000;
      1: return 16'h0004;
      2: return 16'h0008;
      3: return 16'h000C;
      4: return 16'h0010;
      5: return 16'h0018;
      6: return 16'h0028;
      7: return 16'h002C;
      8: return 16'h2000 + 16'(32 * pick(0, 255)) + 16'(4 * pick(0, 7));
      9: return 16'h6000 + 16'(32 * pick(0, 127)) + 16'(4 * pick(0, 7));
      10: return 16'(draw());
      default: return 16'h0020;
    endcase
  endfunction

  // Assert the resets at random, each held at least its minimum length: rst_n 24 clk cycles, reg_rst_n 4 reg_clk
  // cycles. With +short_resets, half of the register resets last 1 to 9 ns instead.
  localparam real CORE_MINIMUM_NS = 24 * 0.889 + 0.001;
  localparam real REG_MINIMUM_NS = 4 * 4.0 + 0.001;

  initial begin
    #60;
    forever begin
      #(pick(20, 900) + fraction_ns());
      rst_n = 0;
      core_resets++;
      #(CORE_MINIMUM_NS + pick(0, 3) * pick(0, 30) + fraction_ns());
      rst_n = 1;
    end
  end

  initial begin
    #60;
    forever begin
      #(pick(50, 2500) + fraction_ns());
      reg_rst_n = 0;
      reg_resets++;
      if (short_resets && pick(0, 1) == 1) begin
        short_reg_resets++;
        #(pick(1, 8) + fraction_ns());
      end else begin
        #(REG_MINIMUM_NS + pick(0, 3) * pick(0, 20) + fraction_ns());
      end
      reg_rst_n = 1;
    end
  end

  // Run APB3 accesses back to back or apart, with random values on the bus while it is idle
  task automatic run_master();
    int waits;
    #60;
    forever begin
      repeat (pick(0, 3)) begin
        @(posedge reg_clk);
        #(pick(100, 3800) / 1000.0);
        apb_psel = 0;
        apb_penable = 0;
        apb_paddr = pick_address();
        apb_pwrite = pick(0, 1);
        apb_pwdata = 32'(draw());
      end

      // start in the first cycle after a register reset in half of the cases
      if (!reg_rst_n) begin
        wait (reg_rst_n);
        if (pick(0, 1) == 1) begin
          @(posedge reg_clk);
          accesses_after_reset++;
        end
      end

      // setup phase
      #(pick(100, 3800) / 1000.0);
      apb_psel = 1;
      apb_penable = 0;
      apb_paddr = pick_address();
      apb_pwrite = pick(0, 2) != 0;
      apb_pwdata = 32'(draw());
      if (apb_paddr == 16'h0004) apb_pwdata[3:0] = 4'(1 << pick(0, 3));
      @(posedge reg_clk);
      #(pick(100, 3800) / 1000.0);
      apb_penable = 1;
      accesses++;

      // access phase, which a register reset ends
      waits = 0;
      forever begin
        @(posedge reg_clk);
        if (pready_seen === 1'b1 || !reg_rst_n) break;
        waits++;
        if (waits > 100) begin
          timeouts++;
          break;
        end
      end
      #(pick(100, 3800) / 1000.0);
      apb_psel = 0;
      apb_penable = 0;
    end
  endtask

  initial begin
    int seed = 1;
    string mode;
    bit passed = 1;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("us=%f", run_us));
    short_resets = $test$plusargs("short_resets");
    mode = short_resets ? "short" : "legal";
    state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(draw());
    fork
      run_master();
    join_none

    #(run_us * 1000.0);

    // Report the figures of this seed
    $display("survivors: regs %s seed %0d, %0.0f us: %0d accesses (%0d right after a register reset), %0d core resets, %0d register resets (%0d short), %0d timeouts",
             mode, seed, run_us, accesses, accesses_after_reset, core_resets, reg_resets, short_reg_resets, timeouts);
    $display("survivors: regs %s seed %0d: %0d refusals in core reset, PORT_LAUNCH edges %0d (mutant 96: %0d)",
             mode, seed, refusals_in_reset, launch_design, launch_96);
    $display("survivors: regs %s seed %0d: request_write differs at %0d edges (92) and %0d (106), request_toggle at %0d (96)",
             mode, seed, write_differs_92, write_differs_106, toggle_differs_96);
    $display("inside regs %s seed=%0d launch=%0d write_92=%0d write_106=%0d toggle_96=%0d refusals=%0d accesses=%0d",
             mode, seed, launch_design, write_differs_92, write_differs_106, toggle_differs_96, refusals_in_reset, accesses);
    for (int copy = 1; copy < COPIES; copy++)
      $display("result regs %s seed=%0d us=%0.0f mutant=%s differs=%0d first_ns=%0.3f", mode, seed, run_us,
               NAMES[copy], differs[copy], differs[copy] != 0 ? first_difference[copy] : 0.0);

    // Judge this seed
    if (timeouts != 0) begin
      $display("FAIL regs %s seed %0d: %0d accesses got no pready within 100 cycles", mode, seed, timeouts);
      passed = 0;
    end
    if (differs[MUT_CONTROL] == 0) begin
      $display("FAIL regs %s seed %0d: the control mutant does not differ, so the comparison sees nothing", mode, seed);
      passed = 0;
    end
    if (!short_resets) begin
      for (int copy = MUT_92; copy < COPIES; copy++)
        if (differs[copy] != 0) begin
          $display("FAIL regs %s seed %0d: survivor %s differs at the outputs at %0d edges, first at %0.3f ns",
                   mode, seed, NAMES[copy], differs[copy], first_difference[copy]);
          passed = 0;
        end
      if (write_differs_92 == 0 || write_differs_106 == 0) begin
        $display("FAIL regs %s seed %0d: survivor 92 or 106 never changed request_write, so the run shows nothing for it",
                 mode, seed);
        passed = 0;
      end
      if (launch_design != 0) begin
        $display("FAIL regs %s seed %0d: PORT_LAUNCH reached at %0d edges with legal resets", mode, seed, launch_design);
        passed = 0;
      end
    end else begin
      if (launch_design == 0 || differs[MUT_96] == 0) begin
        $display("FAIL regs %s seed %0d: with short register resets PORT_LAUNCH was reached at %0d edges and mutant 96 differs at %0d",
                 mode, seed, launch_design, differs[MUT_96]);
        passed = 0;
      end
    end
    $display("survivors: regs %s seed %0d %s", mode, seed, passed ? "passed" : "FAILED");
    $finish;
  end

endmodule
