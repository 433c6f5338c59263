// Testbench host and runs
`timescale 1ns/1ps

package dpd_tb_host_pkg;
  import dpd_tb_pkg::*;

  localparam real REG_PERIOD_NS = 4.0;
  localparam longint REG_PERIOD_PS = 4000;
  localparam real PIN_STEP_NS = 0.1;
  localparam int ACCESS_WAIT_LIMIT = 16;
  localparam int RESET_WAIT_LIMIT = 40;

  // Edges from a STATUS read that shows a stop or a finished kernel load until every tile clock
  // has stopped. The last wake reaches tile k at most k + 4 edges after the post-roll address
  // leaves and holds its gate for 13 - k edges more, 17 in all, and the read trails the change.
  localparam int GATE_SETTLE = 20;

  localparam int CASES = 8;
  localparam int CASE_RANDOM = 0;
  localparam int CASE_SAT_HIGH = 1;
  localparam int CASE_SAT_LOW = 2;
  localparam int CASE_ROUND_TIES = 3;
  localparam int CASE_EXTREME_COEF = 4;
  localparam int CASE_ABSENT_TERMS = 5;
  localparam int CASE_BANK_A = 6;
  localparam int CASE_BANK_B = 7;

  class dpd_host;
    virtual dpd_tb_if vif;
    dpd_board board;
    string test;
    string run;
    real period_ns;
    longint unsigned rng_state;
    int terms;
    real core_reset_min_ns;
    real reg_reset_min_ns;
    longint bus_free_ps;
    int access_count;
    bit trace;
    event access_started;
    longint idle_edges[$];
    int idle_windows;

    // pin values for the top to copy to the DUT
    bit drive_rst_n;
    bit drive_reg_rst_n;
    bit drive_apb_psel;
    bit drive_apb_penable;
    bit drive_apb_pwrite;
    bit [15:0] drive_apb_paddr;
    bit [31:0] drive_apb_pwdata;
    bit drive_trig_in;

    function new(virtual dpd_tb_if vif, dpd_board board, string test, string run, int seed,
                 real period_ns);
      this.vif = vif;
      this.board = board;
      this.test = test;
      this.run = run;
      this.period_ns = period_ns;
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
      void'(rnd());
      terms = 0;
      bus_free_ps = -1;
      access_count = 0;
      idle_windows = 0;
      trace = $test$plusargs("trace");
      drive_rst_n = 0;
      drive_reg_rst_n = 0;
      drive_apb_psel = 0;
      drive_apb_penable = 0;
      drive_apb_pwrite = 0;
      drive_apb_paddr = 0;
      drive_apb_pwdata = 0;
      drive_trig_in = 0;

      // Core reset: 24 clk and 4 reg_clk cycles. Register reset: 4 reg_clk and 8 clk cycles.
      // Add the 0.1 ns step at which the top copies the pins, so no pulse comes out short.
      core_reset_min_ns = 24 * period_ns > 4 * REG_PERIOD_NS ? 24 * period_ns : 4 * REG_PERIOD_NS;
      core_reset_min_ns += PIN_STEP_NS;
      reg_reset_min_ns = 8 * period_ns > 4 * REG_PERIOD_NS ? 8 * period_ns : 4 * REG_PERIOD_NS;
      reg_reset_min_ns += PIN_STEP_NS;

      case_name = '{"random", "sat_high", "sat_low", "round_ties", "extreme_coef",
                    "absent_terms", "bank_change_a", "bank_change_b"};
      case_len = '{4, 4, 4, 3, 4, 4, 2, 3};
    endfunction

    // Resets

    task pulse_core_reset(real length_ns);
      drive_rst_n = 0;
      #(length_ns);
      drive_rst_n = 1;
    endtask

    task pulse_reg_reset(real length_ns);
      drive_reg_rst_n = 0;
      #(length_ns);
      drive_reg_rst_n = 1;
    endtask

    // Random numbers

    function bit [31:0] rnd();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[31:0];
    endfunction

    function int rnd_range(int lo, int hi);
      return lo + int'(rnd() % (hi - lo + 1));
    endfunction

    function bit [191:0] rnd_row();
      bit [191:0] bits;
      for (int w = 0; w < 6; w++)
        bits[32*w +: 32] = rnd();
      return bits;
    endfunction

    // Kernel sets

    function bit [511:0] kernel_random();
      bit [511:0] bits;
      for (int w = 0; w < 16; w++)
        bits[32*w +: 32] = rnd();
      return bits;
    endfunction

    function bit [511:0] kernel_linear(bit [511:0] bits, int i, int value);
      bits[10*i +: 10] = 10'(value);
      return bits;
    endfunction

    function bit [511:0] kernel_term(bit [511:0] bits, int t, int coef, int a, int b, int c);
      if (t < terms) begin
        bits[90 + 22*t +: 10] = 10'(coef);
        bits[100 + 22*t +: 4] = 4'(a);
        bits[104 + 22*t +: 4] = 4'(b);
        bits[108 + 22*t +: 4] = 4'(c);
      end
      return bits;
    endfunction

    // Clear every coefficient and disable every term, keeping random bits above the kernel
    function bit [511:0] kernel_empty();
      bit [511:0] bits = kernel_random();
      for (int i = 0; i < 9; i++)
        bits = kernel_linear(bits, i, 0);
      for (int t = 0; t < terms; t++)
        bits = kernel_term(bits, t, 0, 15, 15, 15);
      return bits;
    endfunction

    function bit [511:0] kernel_moderate();
      bit [511:0] bits = kernel_empty();
      int taps[9] = '{3, -9, 22, -60, 400, -60, 22, -9, 3};
      for (int i = 0; i < 9; i++)
        bits = kernel_linear(bits, i, taps[i] + rnd_range(-4, 4));
      bits = kernel_term(bits, 0, 80, 4, 4, 4);
      bits = kernel_term(bits, 1, -30, 3, 5, 15);
      for (int t = 2; t < terms; t++)
        bits = kernel_term(bits, t, rnd_range(-40, 40), rnd_range(0, 8), rnd_range(0, 8),
                           rnd_range(0, 15));
      return bits;
    endfunction

    // APB master

    // Classify an access by address, as the register map gives it
    function dpd_access open_access(bit write, bit [15:0] addr, bit [31:0] data);
      dpd_access a = new(write, addr, data);
      int word = int'(addr[4:2]);
      access_count++;
      if (addr[1:0] != 0)
        a.kind = ACCESS_ERR;
      else if (addr < 16'h0028) begin
        case (addr)
          ADDR_ID: begin
            a.kind = write ? ACCESS_ERR : ACCESS_REG;
            a.expect_data = {24'h4450_01, 8'(terms)};
            a.expect_any = terms == 0;
          end
          ADDR_CTRL: begin
            if (!write)
              a.kind = ACCESS_REG;
            else if ($countones(data[3:0]) > 1)
              a.kind = ACCESS_ERR;
            else begin
              a.kind = ACCESS_CORE;
              a.op = OP_CTRL;
            end
          end
          ADDR_STATUS: begin
            a.kind = write ? ACCESS_ERR : ACCESS_CORE;
            a.op = OP_READ_STATUS;
          end
          default: begin
            a.kind = ACCESS_CORE;
            a.op = write ? OP_WRITE_REG : OP_READ_REG;
          end
        endcase
      end else if (addr >= BASE_PATTERN_A && addr < BASE_KERNEL_0) begin
        if (!write || word < 5)
          a.kind = ACCESS_REG;
        else if (word == 5) begin
          a.kind = ACCESS_CORE;
          a.op = OP_PATTERN_COMMIT;
          a.commit_bits = {64'd0, data, board.staging[4], board.staging[3], board.staging[2],
                           board.staging[1], board.staging[0]};
        end else begin
          a.kind = ACCESS_ERR;
          a.at_once = 1;
        end
      end else if (addr >= BASE_KERNEL_0 && addr < END_WINDOWS) begin
        if (!write || word < 7)
          a.kind = ACCESS_REG;
        else begin
          a.kind = ACCESS_CORE;
          a.op = OP_KERNEL_COMMIT;
          a.commit_bits = {data, board.staging[6], board.staging[5], board.staging[4],
                           board.staging[3], board.staging[2], board.staging[1], board.staging[0]};
        end
      end else
        a.kind = ACCESS_ERR;
      return a;
    endfunction

    // Give the access its window of core edges at the edge that ends the setup phase
    function void launch_access(dpd_access a, longint setup_ps);
      bit coincident;
      int prior = vif.edges_before(vif.now_ps(), coincident);
      a.first_edge = prior + 1;
      a.last_edge = prior + 4 + int'(coincident);

      // A marker is sampled as the row address leaves, which may trail the write by an edge.
      if (a.op == OP_WRITE_REG && (a.addr == ADDR_MARK0 || a.addr == ADDR_MARK1))
        a.last_edge++;

      // the port may hold the first access after a register reset
      if (a.kind != ACCESS_CORE) begin
        if (setup_ps - vif.reg_rise_ps <= 4 * REG_PERIOD_PS + 500)
          a.lenient = 1;
        return;
      end

      // An access that starts while the core is in reset ends with pslverr, and with no wait
      // state once the register domain has seen the reset. One that meets rst_n falling, or
      // starts within three reg_clk cycles after it rises, may go either way.
      if (!vif.rst_n) begin
        if (setup_ps - vif.core_fall_ps >= 3 * REG_PERIOD_PS) begin
          a.must_err = 1;
          a.at_once = 1;
        end else
          a.any_answer = 1;
      end else if (setup_ps - vif.core_rise_ps <= 3 * REG_PERIOD_PS + 500) begin
        a.may_refuse = 1;
        a.lenient = 1;
        a.last_edge += 12;
      end
      if (setup_ps - vif.reg_rise_ps <= 4 * REG_PERIOD_PS + 500) begin
        a.lenient = 1;
        a.last_edge += 12;
      end
      if (!a.must_err)
        board.enqueue(a);
    endfunction

    task apb(input bit write, input bit [15:0] addr, input bit [31:0] data,
             output bit err, output bit [31:0] read_data);
      dpd_access a;
      longint setup_ps;
      int limit;
      bit coincident;
      bit aligned;

      // align to a reg_clk edge after any register reset
      aligned = vif.now_ps() == bus_free_ps;
      while (!aligned || vif.reg_rst_n !== 1'b1) begin
        @(posedge vif.reg_clk);
        #0.2;
        aligned = 1;
      end

      // setup phase
      a = open_access(write, addr, data);
      setup_ps = vif.now_ps();
      drive_apb_psel = 1;
      drive_apb_penable = 0;
      drive_apb_pwrite = write;
      drive_apb_paddr = addr;
      drive_apb_pwdata = data;
      -> access_started;
      @(posedge vif.reg_clk);
      launch_access(a, setup_ps);
      #0.2;
      drive_apb_penable = 1;

      // access phase
      limit = (a.lenient || a.any_answer || a.must_err) ? RESET_WAIT_LIMIT : ACCESS_WAIT_LIMIT;
      forever begin
        @(negedge vif.reg_clk);
        if (vif.reg_rst_n !== 1'b1 || vif.reg_fall_ps >= setup_ps) begin
          a.aborted = 1;
          a.may_drop = 1;
          a.last_edge += 4;
          break;
        end
        if (vif.apb_pready === 1'b1)
          break;
        a.waits++;
        if (a.waits > limit)
          board.fail($sformatf("%s got no apb_pready within %0d reg_clk cycles", a.name(),
                               limit));
      end
      err = vif.apb_pslverr;
      read_data = vif.apb_prdata;

      if (a.aborted) begin
        @(posedge vif.reg_clk);
        #0.2;
        drive_apb_psel = 0;
        drive_apb_penable = 0;
        while (vif.reg_rst_n !== 1'b1)
          @(posedge vif.reg_clk);
        err = 1;
        read_data = 0;
        bus_free_ps = -1;
        return;
      end

      // completion
      @(posedge vif.reg_clk);
      a.answered = 1;
      a.answer_err = err;
      a.answer_data = read_data;
      a.answer_time = $realtime;
      a.answer_edge = vif.edges_before(vif.now_ps(), coincident);
      if (trace)
        $display("%0.3f ns %s: %s, %0d waits, %s 0x%08h, core edges %0d..%0d", $realtime, run,
                 a.name(), a.waits, err ? "pslverr" : "okay", read_data, a.first_edge,
                 a.last_edge);

      // the core performed the access before it answered
      if (a.kind == ACCESS_CORE && a.last_edge > a.answer_edge)
        a.last_edge = a.answer_edge < a.first_edge ? a.first_edge : a.answer_edge;
      board.check_fixed(a);
      if (!err && a.write && a.kind == ACCESS_REG && addr >= BASE_PATTERN_A)
        board.staging[addr[4:2]] = data;
      if (!err && a.kind == ACCESS_CORE && !a.must_err)
        board.commit(a);
      #0.2;
      drive_apb_psel = 0;
      drive_apb_penable = 0;
      bus_free_ps = vif.now_ps();
    endtask

    task reg_write(bit [15:0] addr, bit [31:0] data);
      bit err;
      bit [31:0] read_data;
      apb(1, addr, data, err, read_data);
    endtask

    task reg_read(bit [15:0] addr, output bit [31:0] data);
      bit err;
      apb(0, addr, 0, err, data);
    endtask

    task command(bit [31:0] bits);
      reg_write(ADDR_CTRL, bits);
    endtask

    task write_row(bit which, int row, bit [191:0] bits);
      bit [15:0] base = (which ? BASE_PATTERN_B : BASE_PATTERN_A) + 16'(32 * row);
      for (int w = 0; w < 6; w++)
        reg_write(base + 16'(4 * w), bits[32*w +: 32]);
    endtask

    task write_kernel_word(bit which, int word, bit [255:0] bits);
      bit [15:0] base = (which ? BASE_KERNEL_1 : BASE_KERNEL_0) + 16'(32 * word);
      for (int w = 0; w < 8; w++)
        reg_write(base + 16'(4 * w), bits[32*w +: 32]);
    endtask

    task write_kernel_set(bit which, int set, bit [511:0] bits);
      write_kernel_word(which, 2 * set, bits[255:0]);
      write_kernel_word(which, 2 * set + 1, bits[511:256]);
    endtask

    // Fill rows first to last of a bank with random symbols
    task write_rows(bit which, int first, int last);
      for (int r = first; r <= last; r++)
        write_row(which, r, rnd_row());
    endtask

    task read_status(output bit [31:0] value);
      reg_read(ADDR_STATUS, value);
    endtask

    // Poll STATUS until the masked bits take a value
    task wait_status(bit [31:0] mask, bit [31:0] value, int limit = 400);
      bit [31:0] seen;
      for (int i = 0; i < limit; i++) begin
        read_status(seen);
        if ((seen & mask) == value)
          return;
      end
      board.fail($sformatf("STATUS 0x%08h never reached 0x%08h under mask 0x%08h", seen, value,
                           mask));
    endtask

    task wait_stopped();
      wait_status(32'h11, 32'h0);
    endtask

    task wait_kernel();
      wait_status(32'h20, 32'h0);
    endtask

    task wait_edges(int count);
      repeat (count) @(posedge vif.clk);
      #0.1;
    endtask

    task wait_until(int target);
      while (vif.clk_edges < target)
        @(posedge vif.clk);
      #0.1;
    endtask

    // Drive trig_in high for one cycle and return the edge that samples it
    task trigger(output int sample);
      @(posedge vif.clk);
      #0.1;
      drive_trig_in = 1;
      sample = vif.clk_edges + 1;
      @(posedge vif.clk);
      #0.1;
      drive_trig_in = 0;
    endtask

    task note(string text);
      $display("%0.3f ns run %s: %s", $realtime, run, text);
    endtask

    // Bring-up

    task bring_up();
      bit [31:0] id;

      // hold both resets from time zero, longer than either minimum
      #(40 * period_ns + 0.37);
      drive_rst_n = 1;
      #(1.9);
      drive_reg_rst_n = 1;
      wait_edges(8);
      reg_read(ADDR_ID, id);
      if (id[31:8] != 24'h4450_01)
        board.fail($sformatf("ID reads 0x%08h, expected 0x445001NN", id));
      terms = int'(id[7:0]);
      if (terms < 1 || 90 + 22 * terms > 512)
        board.fail($sformatf("ID gives TERMS = %0d, which does not fit a 512-bit kernel set",
                             terms));
      board.set_terms(terms);
      note($sformatf("out of reset, TERMS = %0d", terms));
      check_cases();
    endtask

    task finish_run();
      wait_edges(DELAY + 40);
      if (!board.settled())
        board.fail("accesses still unsettled at the end of the run");
      note($sformatf("%0d accesses, %0d core edges checked, %0d of them showing rows, at most %0d readings",
                     access_count, board.checked_edges, board.checked_rows, board.most_readings));
      report_gates();
      $display("BENCH PASS");
      $finish;
    endtask

    // Tile clock gates

    // The gate bench runs with +gates and must arm the check in every tile. Without it, as in
    // the design's own bench, nothing is bound and there is nothing to report.
    task report_gates();
      int tiles = dpd_tb_gate_pkg::tiles_checked;
      if (tiles == 0 && !$test$plusargs("gates"))
        return;
      if (tiles != dpd_tb_gate_pkg::TILES)
        board.fail($sformatf("the clock gate check armed in %0d of %0d tiles", tiles,
                             dpd_tb_gate_pkg::TILES));
      else
        note($sformatf("tile clock gates checked in %0d tiles over %0d tile edges, %0d idle windows",
                       tiles, dpd_tb_gate_pkg::edges_checked, idle_windows));
    endtask

    // Check that no tile clock runs across an idle window
    task open_idle_window();
      dpd_tb_gate_pkg::tile_edges(idle_edges);
    endtask

    task close_idle_window(string what);
      longint edges[$];
      dpd_tb_gate_pkg::tile_edges(edges);
      if (edges.size() == 0 || idle_edges.size() != edges.size())
        return;
      foreach (edges[k])
        if (edges[k] != idle_edges[k])
          board.fail($sformatf("tile %0d clock ran for %0d edges %s", k, edges[k] - idle_edges[k],
                               what));
      idle_windows++;
    endtask

    // Runs

    // Reference cases from the model

    string case_name[CASES];
    int case_len[CASES];
    bit [191:0] case_rows[CASES][4];
    bit [511:0] case_kernel[CASES];
    bit [8*PHASES-1:0] case_codes[CASES][4];
    bit [8*PHASES-1:0] change_codes[5];

    task load_case(int index);
      bit [191:0] rows[4];
      bit [511:0] kernel[1];
      bit [8*PHASES-1:0] codes[4];
      string path = {"tests/cases/", case_name[index]};
      int len = case_len[index];
      $readmemh({path, "_rows.hex"}, rows, 0, len - 1);
      $readmemh({path, "_kernel.hex"}, kernel);
      $readmemh({path, "_codes.hex"}, codes, 0, len - 1);
      case_kernel[index] = kernel[0];
      for (int r = 0; r < len; r++) begin
        case_rows[index][r] = rows[r];
        case_codes[index][r] = codes[r];
      end
    endtask

    // Compare the model's codes with the scoreboard's own arithmetic
    task check_cases();
      dpd_kernel kernel;
      bit [191:0] stream[7];
      for (int index = 0; index < CASES; index++) begin
        int len = case_len[index];
        load_case(index);
        kernel = new(case_kernel[index], terms);
        for (int r = 0; r < len; r++) begin
          bit [8*PHASES-1:0] mine;
          mine = kernel.filter(case_rows[index][(r + len - 1) % len], case_rows[index][r],
                               case_rows[index][(r + 1) % len]);
          if (mine != case_codes[index][r])
            board.fail($sformatf("case %s row %0d: model codes differ from the scoreboard",
                                 case_name[index], r));
        end
      end
      $readmemh("tests/cases/bank_change_codes.hex", change_codes);
      kernel = new(case_kernel[CASE_BANK_A], terms);
      stream = '{case_rows[CASE_BANK_A][1], case_rows[CASE_BANK_A][0], case_rows[CASE_BANK_A][1],
                 case_rows[CASE_BANK_B][0], case_rows[CASE_BANK_B][1], case_rows[CASE_BANK_B][2],
                 case_rows[CASE_BANK_B][0]};
      for (int r = 0; r < 5; r++)
        if (kernel.filter(stream[r], stream[r + 1], stream[r + 2]) != change_codes[r])
          board.fail($sformatf("case bank_change row %0d: model codes differ from the scoreboard",
                               r));
      note("model vectors agree with the scoreboard");
    endtask

    task write_case(bit which, int index);
      for (int r = 0; r < case_len[index]; r++)
        write_row(which, r, case_rows[index][r]);
    endtask

    // Wait for trig_out and return the edge that shows it
    task wait_trig_out(output int shown, input int limit = 2000);
      int deadline = vif.clk_edges + limit;
      shown = -1;
      while (shown < 0) begin
        @(negedge vif.clk);
        if (vif.trig_out === 1'b1)
          shown = vif.clk_edges;
        else if (vif.clk_edges > deadline)
          board.fail("trig_out never rose");
      end
      #0.1;
    endtask

    // Sustained play and the power windows

    task run_workload();
      int sample;
      int shown;
      int window = 2048;
      int symbols;
      longint load_start_ps;
      longint load_end_ps;
      longint idle_start_ps;
      longint idle_end_ps;
      bit [31:0] value;

      note("loading kernel set 3 into K1 and 32 rows into bank A");
      write_kernel_set(1, 3, kernel_moderate());
      write_rows(0, 0, 31);
      reg_write(ADDR_LEN_A, 31);
      reg_write(ADDR_MARK0, 32'h8000_0007);
      reg_write(ADDR_MARK1, 32'h8000_001F);
      reg_write(ADDR_KMEM, 1);
      reg_write(ADDR_KSEL, 3);
      wait_kernel();

      note("arming and triggering");
      command(CMD_ARM);
      wait_status(32'h2, 32'h2);
      trigger(sample);
      wait_trig_out(shown);
      note($sformatf("trigger sampled at edge %0d, first code of the pass after edge %0d", sample,
                     shown));
      board.window_first = shown;
      board.window_last = shown + window - 1;
      load_start_ps = vif.clk_rise_ps;

      // poll STATUS through the load window
      while (vif.clk_edges < shown + window)
        read_status(value);
      wait_until(shown + window);
      load_end_ps = vif.clk_rise_ps;

      note("stopping");
      command(CMD_STOP);
      wait_stopped();
      wait_edges(40);

      note("idle window with the register port polled");
      idle_start_ps = vif.now_ps();
      open_idle_window();
      repeat (40)
        read_status(value);
      close_idle_window("in the idle window after the stop");
      idle_end_ps = vif.now_ps();

      wait_edges(DELAY + 20);
      if (board.window_edges != window)
        board.fail($sformatf("only %0d of %0d edges of the load window were checked",
                             board.window_edges, window));
      symbols = PHASES * board.window_rows / board.window_edges;
      $display("FIGURE symbols_per_cycle %0d", symbols);
      $display("FIGURE latency_cycles %0d", shown - sample - 3);
      $display("FIGURE load_start_ns %0.3f", load_start_ps / 1000.0);
      $display("FIGURE load_end_ns %0.3f", load_end_ps / 1000.0);
      $display("FIGURE idle_start_ns %0.3f", idle_start_ps / 1000.0);
      $display("FIGURE idle_end_ns %0.3f", idle_end_ps / 1000.0);
    endtask

    // Bank changes

    task change_bank(bit which);
      reg_write(ADDR_BANK, 32'(which));
      wait_status(32'h8, 32'h0);
    endtask

    task run_banks();
      bit [31:0] value;
      int sample;

      note("loading the bank change case: bank A two rows, bank B three rows");
      write_case(0, CASE_BANK_A);
      write_case(1, CASE_BANK_B);
      write_kernel_set(1, 0, case_kernel[CASE_BANK_A]);
      for (int set = 1; set < 4; set++)
        write_kernel_set(1, set, set % 2 == 1 ? kernel_moderate() : kernel_random());
      reg_write(ADDR_LEN_A, 1);
      reg_write(ADDR_LEN_B, 2);
      reg_write(ADDR_KMEM, 1);
      reg_write(ADDR_KSEL, 0);
      wait_kernel();
      reg_write(ADDR_MARK0, 32'h8000_0001);
      reg_write(ADDR_MARK1, 32'h8000_0002);

      note("playing A, changing between A and B at boundaries");
      command(CMD_START);
      wait_edges(20);
      for (int i = 0; i < 8; i++) begin
        wait_edges(rnd_range(0, 9));
        change_bank(i % 2 == 0);
      end

      note("writing the bank that plays does nothing");
      reg_write(ADDR_BANK, 0);
      wait_edges(10);

      note("LEN 1 on bank A against LEN 3 on bank B");
      change_bank(1);
      reg_write(ADDR_LEN_A, 0);
      for (int i = 0; i < 6; i++) begin
        wait_edges(rnd_range(0, 7));
        change_bank(i % 2 == 0);
      end

      note("filling bank B to 256 rows while A plays");
      write_rows(1, 3, 255);
      reg_write(ADDR_LEN_B, 255);
      change_bank(1);
      wait_edges(100);

      note("back-to-back kernel requests at LEN 256");
      reg_write(ADDR_KSEL, 1);
      reg_write(ADDR_KSEL, 2);
      reg_write(ADDR_KSEL, 3);
      wait_kernel();
      wait_edges(50);

      note("back to A at the end of a 256-row pass");
      change_bank(0);
      wait_edges(30);
      change_bank(1);
      wait_edges(100);

      note("bank change pending at a stop");
      reg_write(ADDR_BANK, 0);
      reg_write(ADDR_BANK, 1);
      command(CMD_STOP);
      reg_write(ADDR_BANK, 1);
      wait_stopped();
      wait_edges(20);
      reg_write(ADDR_BANK, 1);
      reg_write(ADDR_BANK, 0);
      command(CMD_START);
      wait_edges(40);
      command(CMD_STOP);
      wait_stopped();

      note("bank changes while stopped select at once and leave nothing pending");
      read_status(value);
      reg_write(ADDR_BANK, 1);
      read_status(value);
      reg_read(ADDR_BANK, value);
      reg_write(ADDR_BANK, 0);
      reg_write(ADDR_BANK, 1);
      reg_write(ADDR_BANK, 0);
      read_status(value);
      reg_read(ADDR_BANK, value);

      note("the bank selected while stopped takes commits and a length, then plays at the start");
      write_row(0, 2, rnd_row());
      reg_write(ADDR_LEN_A, 2);
      command(CMD_START);
      wait_edges(20);
      read_status(value);
      wait_edges(20);
      command(CMD_STOP);
      wait_stopped();

      note("a bank selected while stopped, then armed, plays at the trigger");
      reg_write(ADDR_BANK, 1);
      command(CMD_ARM);
      reg_write(ADDR_BANK, 0);
      read_status(value);
      trigger(sample);
      wait_edges(40);
      read_status(value);
      command(CMD_STOP);
      wait_stopped();
      read_status(value);
    endtask

    // Kernel changes

    task run_kernels();
      int sample;
      int shown;
      int last_row;
      bit [511:0] sets[8];

      note("loading bank A (absent terms case) and 64 rows of bank B");
      write_case(0, CASE_ABSENT_TERMS);
      write_rows(1, 0, 63);

      note("a kernel commit to the active SRAM is refused");
      write_kernel_word(0, 0, kernel_random()[255:0]);

      sets[0] = case_kernel[CASE_ABSENT_TERMS];
      for (int s = 1; s < 8; s++)
        sets[s] = s % 2 == 1 ? kernel_moderate() : kernel_random();
      for (int s = 0; s < 6; s++)
        write_kernel_set(1, s, sets[s]);
      reg_write(ADDR_KMEM, 1);
      write_kernel_set(0, 6, sets[6]);
      write_kernel_set(0, 7, sets[7]);

      note("kernel load after reset, then a start by trigger");
      reg_write(ADDR_KSEL, 0);
      wait_kernel();
      reg_write(ADDR_LEN_A, 3);
      command(CMD_ARM);
      trigger(sample);
      wait_edges(60);

      note("back-to-back kernel requests at LEN 1");
      command(CMD_STOP);
      wait_stopped();
      reg_write(ADDR_LEN_A, 0);
      command(CMD_START);
      wait_edges(20);
      reg_write(ADDR_KSEL, 1);
      reg_write(ADDR_KSEL, 2);
      reg_write(ADDR_KSEL, 3);
      wait_kernel();
      wait_edges(10);
      reg_write(ADDR_KSEL, 4);
      wait_kernel();

      note("switching to bank B at LEN 64");
      reg_write(ADDR_LEN_B, 63);
      change_bank(1);
      reg_write(ADDR_KSEL, 5);
      wait_kernel();
      wait_edges(50);
      command(CMD_STOP);
      wait_stopped();

      note("kernel load straddling the last boundary before a stop");
      reg_write(ADDR_KMEM, 0);
      command(CMD_ARM);
      trigger(sample);
      last_row = sample + 3 + 2 * 64 - 1;
      wait_until(last_row - 58);
      command(CMD_STOP);
      wait_until(last_row - 22);
      reg_write(ADDR_KSEL, 6);
      wait_stopped();
      wait_kernel();

      note("the start after the stop uses the new kernel");
      command(CMD_START);
      wait_trig_out(shown);
      wait_edges(80);
      command(CMD_STOP);
      wait_stopped();
    endtask

    // Start, stop and idle

    task run_startstop();
      bit [31:0] value;

      note("loading bank A (round ties case) and bank B");
      write_case(0, CASE_ROUND_TIES);
      write_rows(1, 0, 0);
      reg_write(ADDR_LEN_A, 2);

      note("zero kernel after reset, markers on the pre-roll and post-roll rows");
      reg_write(ADDR_MARK0, 32'h8000_0002);
      reg_write(ADDR_MARK1, 32'h8000_0000);
      command(CMD_START);
      wait_edges(30);
      command(CMD_STOP);
      wait_stopped();
      wait_edges(30);

      note("loading the round ties kernel");
      write_kernel_set(1, 0, case_kernel[CASE_ROUND_TIES]);
      write_kernel_set(1, 1, kernel_moderate());
      reg_write(ADDR_KMEM, 1);
      reg_write(ADDR_KSEL, 0);
      wait_kernel();

      note("start, refused start and arm while playing, double stop");
      command(CMD_START);
      wait_edges(40);
      command(CMD_START);
      command(CMD_ARM);
      command(CMD_STOP);
      command(CMD_STOP);
      wait_stopped();
      command(CMD_STOP);
      wait_edges(40);

      note("a second start and stop");
      command(CMD_START);
      wait_edges(rnd_range(10, 30));
      command(CMD_STOP);
      wait_stopped();

      note("LEN 1 on bank B, selected while stopped");
      reg_write(ADDR_BANK, 1);
      reg_write(ADDR_LEN_B, 0);
      command(CMD_START);
      wait_edges(25);
      command(CMD_STOP);
      wait_stopped();

      note("start while a kernel load is pending");
      reg_write(ADDR_KSEL, 1);
      reg_write(ADDR_KSEL, 0);
      reg_write(ADDR_KSEL, 1);
      command(CMD_START);
      wait_kernel();
      command(CMD_START);
      wait_edges(30);
      command(CMD_STOP);
      wait_stopped();

      note("tile clocks stay stopped after the stop while the register port is in use");
      wait_edges(GATE_SETTLE);
      open_idle_window();
      read_status(value);
      reg_write(ADDR_MARK0, 32'h8000_0001);
      reg_write(ADDR_LEN_A, 1);
      write_row(1, 1, rnd_row());
      read_core_registers();
      close_idle_window("after the stop");

      note("tile clocks stop again after a kernel load while stopped");
      reg_write(ADDR_KSEL, 0);
      wait_kernel();
      wait_edges(GATE_SETTLE);
      open_idle_window();
      repeat (6)
        read_status(value);
      close_idle_window("after a kernel load while stopped");
      wait_edges(40);
    endtask

    // Triggers and markers

    task run_triggers();
      int sample;

      note("loading bank A (extreme coefficient case and four more rows)");
      write_case(0, CASE_EXTREME_COEF);
      write_rows(0, 4, 7);
      write_rows(1, 0, 1);
      write_kernel_set(1, 2, case_kernel[CASE_EXTREME_COEF]);
      write_kernel_set(1, 3, kernel_moderate());
      reg_write(ADDR_KMEM, 1);
      reg_write(ADDR_KSEL, 2);
      wait_kernel();
      reg_write(ADDR_LEN_A, 3);

      note("triggers while not armed do nothing");
      trigger(sample);
      wait_edges(5);
      trigger(sample);
      command(CMD_ARM);
      command(CMD_DISARM);
      trigger(sample);
      command(CMD_DISARM);
      wait_edges(30);

      note("armed start of the extreme coefficient case");
      command(CMD_ARM);
      command(CMD_ARM);
      trigger(sample);
      wait_edges(60);
      command(CMD_STOP);
      wait_stopped();

      note("refusals while armed");
      reg_write(ADDR_LEN_A, 7);
      reg_write(ADDR_MARK0, 32'h8000_0002);
      reg_write(ADDR_MARK1, 32'h8000_0007);
      command(CMD_ARM);
      reg_write(ADDR_KSEL, 3);
      reg_write(ADDR_BANK, 1);
      reg_write(ADDR_LEN_A, 2);
      reg_write(ADDR_LEN_B, 1);
      write_row(0, 9, rnd_row());
      write_row(1, 9, rnd_row());
      command(CMD_START);

      note("trigger, then triggers while playing");
      trigger(sample);
      wait_edges(30);
      trigger(sample);
      wait_edges(3);
      @(posedge vif.clk);
      #0.1;
      drive_trig_in = 1;
      wait_edges(12);
      drive_trig_in = 0;

      note("marker changes while playing");
      reg_write(ADDR_MARK1, 32'h0000_0007);
      wait_edges(20);
      reg_write(ADDR_MARK0, 32'h8000_0000);
      wait_edges(20);
      reg_write(ADDR_MARK1, 32'h8000_0004);
      wait_edges(20);
      command(CMD_STOP);
      wait_stopped();

      note("arm refused while a kernel load is pending");
      reg_write(ADDR_KSEL, 3);
      reg_write(ADDR_KSEL, 2);
      reg_write(ADDR_KSEL, 3);
      command(CMD_ARM);
      wait_kernel();
      command(CMD_ARM);

      note("trigger held high for several cycles");
      @(posedge vif.clk);
      #0.1;
      drive_trig_in = 1;
      wait_edges(6);
      drive_trig_in = 0;
      wait_edges(40);
      command(CMD_STOP);
      wait_stopped();

      note("LEN 1 with a marker on row 0");
      reg_write(ADDR_BANK, 1);
      reg_write(ADDR_LEN_B, 0);
      reg_write(ADDR_MARK1, 32'h8000_0000);
      command(CMD_ARM);
      trigger(sample);
      wait_edges(40);
      command(CMD_STOP);
      wait_stopped();
    endtask

    // Register map, refusals and staging

    task run_registers();
      bit [15:0] unmapped[8] = '{16'h0028, 16'h002C, 16'h0100, 16'h1FFC, 16'h7000, 16'h8000,
                                 16'hA5A4, 16'hFFFC};
      bit [15:0] windows[8] = '{16'h2000, 16'h3FFC, 16'h4020, 16'h5FE0, 16'h6000, 16'h67FC,
                                16'h6800, 16'h6FFC};
      bit [3:0] multiple[8] = '{4'h3, 4'h5, 4'h6, 4'h9, 4'hA, 4'hC, 4'h7, 4'hF};
    bit [15:0] misaligned[4] = '{16'h0001, 16'h000E, 16'h2015, 16'h601F};
      bit [15:0] registers[10] = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_BANK, ADDR_LEN_A,
                                   ADDR_LEN_B, ADDR_KSEL, ADDR_KMEM, ADDR_MARK0, ADDR_MARK1};
      bit [191:0] row;
      bit [255:0] word;
      bit [31:0] value;
      int shown;
      int sample;

      note("reset values");
      foreach (registers[i])
        reg_read(registers[i], value);

      note("readback with reserved bits");
      reg_write(ADDR_BANK, 32'hFFFF_FFFF);
      reg_read(ADDR_BANK, value);
      reg_write(ADDR_BANK, 32'hFFFF_FFFE);
      reg_write(ADDR_LEN_A, 32'hA5A5_A5C3);
      reg_write(ADDR_LEN_B, 32'h1234_5601);
      reg_write(ADDR_MARK0, 32'hFFFF_FFFF);
      reg_write(ADDR_MARK1, 32'h7FFF_FF5A);
      reg_write(ADDR_KMEM, 32'hFFFF_FFFF);
      reg_read(ADDR_KMEM, value);
      reg_write(ADDR_KMEM, 32'hFFFF_FFFE);
      reg_write(ADDR_KSEL, 32'hFFFF_FFE7);
      wait_kernel();
      foreach (registers[i])
        reg_read(registers[i], value);

      note("writes to ID and STATUS, unmapped and misaligned addresses, memory window reads");
      reg_write(ADDR_ID, 32'h0);
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      reg_read(ADDR_ID, value);
      foreach (unmapped[i]) begin
        reg_read(unmapped[i], value);
        reg_write(unmapped[i], rnd());
      end
      foreach (windows[i])
        reg_read(windows[i], value);
      foreach (misaligned[i]) begin
        reg_read(misaligned[i], value);
        reg_write(misaligned[i], rnd());
      end

      note("CTRL with two or more command bits, and with none");
      foreach (multiple[i])
        command(32'(multiple[i]));
      command(0);
      reg_write(BASE_PATTERN_A + 16'h18, rnd());
      reg_write(BASE_PATTERN_B + 16'h3C, rnd());

      note("staging: reversed words, words staged at another row, shared with the kernel window");
      row = rnd_row();
      for (int w = 4; w >= 0; w--)
        reg_write(BASE_PATTERN_A + 16'(4 * w), row[32*w +: 32]);
      reg_write(BASE_PATTERN_A + 16'h14, row[191:160]);
      row = rnd_row();
      for (int w = 0; w < 5; w++)
        reg_write(BASE_PATTERN_A + 16'(32 * 200 + 4 * w), row[32*w +: 32]);
      reg_write(BASE_PATTERN_A + 16'h20 + 16'h14, row[191:160]);
      write_rows(0, 2, 63);
      write_rows(1, 0, 0);
      word = kernel_moderate()[255:0];
      for (int w = 0; w < 5; w++)
        reg_write(BASE_PATTERN_A + 16'(32 * 250 + 4 * w), word[32*w +: 32]);
      for (int w = 5; w < 8; w++)
        reg_write(BASE_KERNEL_1 + 16'(32 * 8 + 4 * w), word[32*w +: 32]);
      write_kernel_word(1, 9, kernel_moderate()[511:256]);

      note("kernel commits against KMEM");
      reg_write(ADDR_KMEM, 1);
      write_kernel_word(1, 20, kernel_random()[255:0]);
      write_kernel_word(0, 0, kernel_random()[255:0]);
      reg_write(ADDR_KSEL, 4);
      wait_kernel();

      note("refusals while armed with bank A");
      reg_write(ADDR_LEN_A, 63);
      reg_write(ADDR_LEN_B, 0);
      reg_write(ADDR_MARK0, 32'h8000_0005);
      command(CMD_ARM);
      write_row(0, 100, rnd_row());
      reg_write(ADDR_LEN_A, 10);
      reg_write(ADDR_BANK, 1);
      reg_write(ADDR_KSEL, 4);
      command(CMD_START);
      reg_write(ADDR_LEN_B, 0);
      write_row(1, 1, rnd_row());

      note("refusals while playing bank A");
      trigger(sample);
      wait_trig_out(shown);
      write_row(0, 101, rnd_row());
      reg_write(ADDR_LEN_A, 10);
      command(CMD_START);
      command(CMD_ARM);
      wait_trig_out(shown);
      reg_write(ADDR_KSEL, 4);
      reg_write(ADDR_KMEM, 0);
      read_status(value);
      wait_kernel();

      note("refusals while a change to bank B is pending");
      wait_trig_out(shown);
      reg_write(ADDR_BANK, 1);
      write_row(1, 2, rnd_row());
      reg_write(ADDR_LEN_B, 3);
      reg_write(ADDR_BANK, 0);
      read_status(value);
      wait_status(32'h8, 32'h0);
      write_row(0, 102, rnd_row());
      reg_write(ADDR_LEN_A, 63);

      note("refusals while a stop is pending");
      change_bank(0);
      wait_trig_out(shown);
      command(CMD_STOP);
      reg_write(ADDR_BANK, 1);
      read_status(value);
      wait_stopped();

      note("ARM, START and KMEM refused while a kernel load outlasts the stop");
      refused_while_pending(ADDR_CTRL, CMD_ARM);
      refused_while_pending(ADDR_CTRL, CMD_START);
      refused_while_pending(ADDR_KMEM, 0);
      foreach (registers[i])
        reg_read(registers[i], value);
    endtask

    // Leave a kernel set waiting past the post-roll, then try an access in that gap
    task refused_while_pending(bit [15:0] addr, bit [31:0] data);
      int sample;
      int last_row;
      command(CMD_ARM);
      trigger(sample);
      last_row = sample + 3 + 3 * 64 - 1;
      wait_until(last_row - 66);
      command(CMD_STOP);
      reg_write(ADDR_KSEL, 4);
      reg_write(ADDR_KSEL, 4);
      wait_until(last_row + 2);
      reg_write(addr, data);
      wait_stopped();
      wait_kernel();
    endtask

    // Arithmetic extremes

    task run_arith();
      bit [511:0] bits;
      int sets;

      note("loading the random case into bank A and the saturation rows into bank B");
      write_case(0, CASE_RANDOM);
      write_case(1, CASE_SAT_HIGH);
      reg_write(ADDR_LEN_A, 3);
      reg_write(ADDR_LEN_B, 3);
      write_kernel_set(1, 0, case_kernel[CASE_RANDOM]);
      write_kernel_set(1, 1, case_kernel[CASE_SAT_HIGH]);
      write_kernel_set(1, 2, case_kernel[CASE_SAT_LOW]);

      // own extremes: full-scale taps, ties on negative sums, -512 and every position code
      bits = kernel_empty();
      for (int i = 0; i < 9; i++)
        bits = kernel_linear(bits, i, 511);
      for (int t = 0; t < terms; t++)
        bits = kernel_term(bits, t, 511, t % 9, (t + 4) % 9, t % 2 == 0 ? (t + 2) % 9 : 9 + t % 7);
      write_kernel_set(1, 3, bits);
      bits = kernel_empty();
      bits = kernel_linear(bits, 4, -32);
      bits = kernel_linear(bits, 0, 64);
      bits = kernel_linear(bits, 8, -64);
      write_kernel_set(1, 4, bits);
      bits = kernel_empty();
      for (int i = 0; i < 9; i++)
        bits = kernel_linear(bits, i, i % 2 == 0 ? -512 : 17);
      for (int t = 0; t < terms; t++)
        bits = kernel_term(bits, t, t % 2 == 0 ? -512 : 511, 9 + t % 7, t % 9, (t * 5) % 16);
      write_kernel_set(1, 5, bits);
      bits = kernel_empty();
      for (int t = 0; t < terms; t++)
        bits = kernel_term(bits, t, -512 + 97 * t, t % 9, 15 - t % 7, t % 16);
      write_kernel_set(1, 6, bits);
      write_kernel_set(1, 7, kernel_random());
      sets = 8;
      reg_write(ADDR_KMEM, 1);

      note("random case on bank A, then every kernel set at boundaries");
      reg_write(ADDR_KSEL, 0);
      wait_kernel();
      command(CMD_START);
      wait_edges(40);
      for (int s = 3; s < sets; s++) begin
        reg_write(ADDR_KSEL, s);
        wait_kernel();
        wait_edges(12);
      end
      command(CMD_STOP);
      wait_stopped();

      note("saturation cases on bank B");
      reg_write(ADDR_BANK, 1);
      reg_write(ADDR_KSEL, 1);
      wait_kernel();
      command(CMD_START);
      wait_edges(40);
      reg_write(ADDR_KSEL, 2);
      wait_kernel();
      wait_edges(20);
      for (int s = 3; s < sets; s++) begin
        reg_write(ADDR_KSEL, s);
        wait_kernel();
        wait_edges(12);
      end
      command(CMD_STOP);
      wait_stopped();
    endtask

    // Resets

    task read_core_registers();
      bit [31:0] value;
      reg_read(ADDR_STATUS, value);
      reg_read(ADDR_BANK, value);
      reg_read(ADDR_LEN_A, value);
      reg_read(ADDR_LEN_B, value);
      reg_read(ADDR_KSEL, value);
      reg_read(ADDR_KMEM, value);
      reg_read(ADDR_MARK0, value);
      reg_read(ADDR_MARK1, value);
    endtask

    // Assert a reset a number of reg_clk cycles into the next access
    task reset_into_access(bit core, int cycles, real offset_ns);
      @(access_started);
      #(cycles * REG_PERIOD_NS + offset_ns);
      if (core)
        pulse_core_reset(core_reset_min_ns);
      else
        pulse_reg_reset(reg_reset_min_ns);
    endtask

    task run_resets();
      int rows_a = rnd_range(2, 12);
      int rows_b = rnd_range(2, 12);
      bit [31:0] commands[4] = '{CMD_START, CMD_STOP, CMD_ARM, CMD_DISARM};
      bit [15:0] registers[7] = '{ADDR_BANK, ADDR_LEN_A, ADDR_LEN_B, ADDR_KSEL, ADDR_KMEM, ADDR_MARK0,
                                  ADDR_MARK1};
      bit [191:0] staged;
      bit [31:0] value;
      int sample;

      note($sformatf("loading %0d rows into bank A and %0d into bank B", rows_a, rows_b));
      write_rows(0, 0, rows_a - 1);
      write_rows(1, 0, rows_b - 1);
      reg_write(ADDR_LEN_A, rows_a - 1);
      reg_write(ADDR_LEN_B, rows_b - 1);
      for (int s = 0; s < 3; s++)
        write_kernel_set(1, s, s == 0 ? kernel_moderate() : kernel_random());
      reg_write(ADDR_KMEM, 1);

      // A core reset selects set 0 of K0, so give it a kernel that differs from the zero one
      write_kernel_set(0, 0, kernel_moderate());
      reg_write(ADDR_KSEL, rnd_range(0, 2));
      wait_kernel();
      reg_write(ADDR_MARK0, 32'h8000_0000 | rnd_range(0, rows_a - 1));
      command(CMD_START);
      wait_edges(rnd_range(20, 60));

      note("core reset alone in mid-traffic, at its minimum length");
      staged = rnd_row();
      for (int w = 0; w < 5; w++)
        reg_write(BASE_PATTERN_B + 16'(32 * rows_b + 4 * w), staged[32*w +: 32]);
      @(posedge vif.reg_clk);
      #(rnd_range(100, 3900) / 1000.0);
      fork
        pulse_core_reset(core_reset_min_ns);
      join_none
      @(posedge vif.rst_n);
      reg_read(ADDR_LEN_A, value);
      read_core_registers();

      note("accesses during a long core reset");
      fork
        pulse_core_reset(400.0);
      join_none
      wait_edges(20);
      reg_read(ADDR_STATUS, value);
      reg_write(ADDR_LEN_B, 1);
      reg_read(ADDR_ID, value);
      reg_read(ADDR_CTRL, value);
      reg_read(BASE_PATTERN_A, value);
      command(CMD_START);
      reg_write(ADDR_KSEL, 1);
      reg_read(ADDR_MARK0, value);

      note("every access that needs the core is refused at once during the reset");
      read_core_registers();
      foreach (commands[i])
        command(commands[i]);
      foreach (registers[i])
        reg_write(registers[i], rnd());
      reg_write(BASE_PATTERN_A + 16'(32 * 200 + 20), rnd());
      reg_write(BASE_PATTERN_B + 16'(32 * 200 + 20), rnd());
      reg_write(BASE_KERNEL_0 + 16'(32 * 60 + 28), rnd());
      reg_write(BASE_KERNEL_1 + 16'(32 * 60 + 28), rnd());
      if (vif.rst_n !== 1'b0)
        board.fail("the core reset ended before the accesses inside it");
      @(posedge vif.rst_n);
      read_core_registers();

      note("the staging register keeps its words across a core reset");
      staged[191:160] = rnd();
      reg_write(BASE_PATTERN_B + 16'(32 * rows_b + 20), staged[191:160]);

      note("the active kernel is zero after a core reset");
      command(CMD_START);
      wait_edges(40);
      command(CMD_STOP);
      wait_stopped();
      reg_write(ADDR_KMEM, 1);
      reg_write(ADDR_KSEL, rnd_range(0, 2));
      wait_kernel();
      reg_write(ADDR_LEN_A, rows_a - 1);
      reg_write(ADDR_LEN_B, rows_b);
      reg_write(ADDR_BANK, 1);
      command(CMD_START);
      wait_edges(rnd_range(30, 60));

      note("register reset alone in mid-traffic, at its minimum length");
      staged = rnd_row();
      for (int w = 0; w < 5; w++)
        reg_write(BASE_PATTERN_A + 16'(32 * rows_a + 4 * w), staged[32*w +: 32]);
      @(posedge vif.reg_clk);
      #(rnd_range(100, 3900) / 1000.0);
      pulse_reg_reset(reg_reset_min_ns);
      read_status(value);
      read_core_registers();
      reg_write(BASE_PATTERN_A + 16'(32 * rows_a + 20), rnd());
      reg_write(ADDR_LEN_A, rows_a);
      reg_write(ADDR_BANK, 0);
      wait_status(32'h8, 32'h0);
      wait_edges(rnd_range(30, 60));

      note("register reset alone while a kernel set streams, the pattern playing");
      reg_write(ADDR_KSEL, rnd_range(0, 2));
      pulse_reg_reset(reg_reset_min_ns);
      read_core_registers();
      wait_kernel();
      wait_edges(rnd_range(20, 40));

      note("both resets together, each at its minimum length");
      @(posedge vif.reg_clk);
      #(rnd_range(100, 3900) / 1000.0);
      fork
        pulse_core_reset(core_reset_min_ns);
        pulse_reg_reset(reg_reset_min_ns);
      join
      reg_read(ADDR_KSEL, value);
      read_core_registers();

      note("core reset swept over the cycles of one core access");
      for (int k = 0; k < 8; k++) begin
        fork
          reg_write(ADDR_MARK0, 32'h8000_0000 | k);
          reset_into_access(1, k, rnd_range(100, 3900) / 1000.0);
        join
        if (vif.rst_n !== 1'b1)
          @(posedge vif.rst_n);
        reg_read(ADDR_MARK0, value);
        wait_edges(rnd_range(0, 8));
      end
      read_core_registers();

      note("register reset swept over the cycles of one core access");
      reg_write(ADDR_KMEM, 1);
      reg_write(ADDR_KSEL, rnd_range(0, 2));
      wait_kernel();
      reg_write(ADDR_LEN_A, rows_a);
      command(CMD_START);
      for (int k = 0; k < 8; k++) begin
        fork
          reg_write(ADDR_MARK1, 32'h8000_0000 | rnd_range(0, rows_a));
          reset_into_access(0, k, rnd_range(100, 3900) / 1000.0);
        join
        if (vif.reg_rst_n !== 1'b1)
          @(posedge vif.reg_rst_n);
        reg_read(ADDR_MARK1, value);
        wait_edges(rnd_range(0, 8));
      end

      note("register reset swept over the cycles of a kernel request, the pattern playing");
      for (int k = 0; k < 8; k++) begin
        fork
          reg_write(ADDR_KSEL, rnd_range(0, 2));
          reset_into_access(0, k, rnd_range(100, 3900) / 1000.0);
        join
        if (vif.reg_rst_n !== 1'b1)
          @(posedge vif.reg_rst_n);
        read_status(value);
        wait_kernel();
        wait_edges(rnd_range(0, 8));
      end
      command(CMD_STOP);
      wait_stopped();

      note("trig_in is ignored while the core is in reset");
      command(CMD_ARM);
      @(posedge vif.reg_clk);
      #(rnd_range(100, 3900) / 1000.0);
      fork
        pulse_core_reset(core_reset_min_ns + 10.0);
      join_none
      wait_edges(6);
      trigger(sample);
      wait_edges(4);
      trigger(sample);
      @(posedge vif.rst_n);
      wait_edges(30);
      read_core_registers();

      // The tile clocks are stopped by now, so the reset reaches the kernel registers only
      // through the reset term of each tile's clock enable.
      note("a core reset while the tile clocks are stopped clears the active kernel");
      reg_write(ADDR_KMEM, 1);
      reg_write(ADDR_KSEL, 0);
      wait_kernel();
      command(CMD_START);
      wait_edges(40);
      command(CMD_STOP);
      wait_stopped();
      wait_edges(40);
      pulse_core_reset(core_reset_min_ns);
      wait_edges(20);
      command(CMD_START);
      wait_edges(40);
      command(CMD_STOP);
      wait_stopped();

      // The load runs from the request through the SRAM reads, eight beats, the strobe and the
      // tiles' alignment line, some 32 edges, so the reset is stepped across it one edge at a time.
      note("core reset swept over a kernel load while stopped: the next start plays the zero kernel");
      for (int edges = 0; edges < 40; edges++)
        reset_into_kernel_load(0, edges);

      note("core reset swept over a kernel load while playing: the next start plays the zero kernel");
      for (int edges = 0; edges < 40; edges += 3)
        reset_into_kernel_load(1, edges);
    endtask

    // Request a kernel set and assert a minimum core reset a number of core edges after the
    // request leaves the register domain. Whatever of the load had happened by then, the active
    // kernel must be zero afterwards.
    task reset_into_kernel_load(bit playing, int edges);
      bit [31:0] value;
      reg_write(ADDR_KMEM, 1);
      if (playing) begin
        command(CMD_START);
        wait_edges(rnd_range(10, 30));
      end
      fork
        reg_write(ADDR_KSEL, rnd_range(0, 2));
        begin
          @(access_started);
          @(posedge vif.reg_clk);
          wait_edges(edges);
          pulse_core_reset(core_reset_min_ns);
        end
      join
      read_status(value);
      reg_read(ADDR_KSEL, value);
      command(CMD_START);
      wait_edges(30);
      command(CMD_STOP);
      wait_stopped();
    endtask

    // Random host traffic

    task run_random();
      int rows[2];
      int sample;
      bit playing = 0;
      bit armed = 0;
      bit kernel_busy = 0;
      bit err;
      bit [31:0] value;
      int spare_row[2];
      int spare_word[2] = '{16, 16};

      rows[0] = rnd_range(2, 16);
      rows[1] = rnd_range(2, 16);
      spare_row[0] = 16;
      spare_row[1] = 16;
      note($sformatf("loading %0d rows into bank A, %0d into bank B, four sets into each SRAM",
                     rows[0], rows[1]));
      write_rows(0, 0, rows[0] - 1);
      write_rows(1, 0, rows[1] - 1);
      for (int s = 0; s < 4; s++)
        write_kernel_set(1, s, s % 2 == 0 ? kernel_moderate() : kernel_random());
      reg_write(ADDR_KMEM, 1);
      for (int s = 0; s < 4; s++)
        write_kernel_set(0, s, s % 2 == 1 ? kernel_moderate() : kernel_random());
      reg_write(ADDR_KSEL, rnd_range(0, 3));
      kernel_busy = 1;

      for (int i = 0; i < 150; i++) begin
        int choice = rnd_range(0, 13);
        if (i % 50 == 0)
          note($sformatf("operation %0d", i));
        case (choice)
          // start once a kernel load has settled
          0: begin
            if (kernel_busy && !playing) begin
              wait_kernel();
              kernel_busy = 0;
            end
            apb(1, ADDR_CTRL, CMD_START, err, value);
            if (!err)
              playing = 1;
          end
          // stop and wait for the post-roll
          1: begin
            command(CMD_STOP);
            if (playing) begin
              wait_stopped();
              playing = 0;
            end
          end
          // arm once a kernel load has settled
          2: begin
            if (kernel_busy && !playing) begin
              wait_kernel();
              kernel_busy = 0;
            end
            apb(1, ADDR_CTRL, CMD_ARM, err, value);
            if (!err)
              armed = 1;
          end
          // disarm
          3: begin
            command(CMD_DISARM);
            armed = 0;
          end
          // trigger, then keep clear of the pre-roll
          4: begin
            trigger(sample);
            if (armed) begin
              armed = 0;
              playing = 1;
            end
            wait_edges(8);
          end
          // select a bank and wait out any change
          5: begin
            apb(1, ADDR_BANK, rnd() & 1, err, value);
            if (playing)
              wait_status(32'h8, 32'h0);
          end
          // set a length within the rows written
          6: begin
            bit which = 1'(rnd());
            reg_write(which ? ADDR_LEN_B : ADDR_LEN_A, rnd_range(0, rows[which] - 1));
          end
          // request a kernel set
          7: begin
            apb(1, ADDR_KSEL, rnd_range(0, 3), err, value);
            if (!err)
              kernel_busy = 1;
          end
          // switch the kernel SRAM once a load has settled
          8: begin
            if (kernel_busy) begin
              wait_kernel();
              kernel_busy = 0;
            end
            reg_write(ADDR_KMEM, rnd() & 1);
          end
          // move a marker
          9: reg_write(1'(rnd()) ? ADDR_MARK1 : ADDR_MARK0,
                       (rnd() & 32'h8000_0000) | rnd_range(0, 15));
          // read back a register
          10: begin
            bit [15:0] readable[8] = '{ADDR_STATUS, ADDR_BANK, ADDR_LEN_A, ADDR_LEN_B, ADDR_KSEL,
                                       ADDR_KMEM, ADDR_MARK0, ADDR_MARK1};
            reg_read(readable[rnd_range(0, 7)], value);
          end
          // commit a row that no pass reads
          11: begin
            bit which = 1'(rnd());
            if (spare_row[which] < 256)
              write_row(which, spare_row[which]++, rnd_row());
          end
          // commit a kernel word that no request loads
          12: begin
            bit which = 1'(rnd());
            if (spare_word[which] < 64)
              write_kernel_word(which, spare_word[which]++, kernel_random()[255:0]);
          end
          // let it play
          default: wait_edges(rnd_range(0, 100));
        endcase
      end
      command(CMD_STOP);
      wait_stopped();
    endtask

    task run_test();
      bring_up();
      case (test)
        "workload": run_workload();
        "banks": run_banks();
        "kernels": run_kernels();
        "startstop": run_startstop();
        "triggers": run_triggers();
        "registers": run_registers();
        "arith": run_arith();
        "resets": run_resets();
        "random": run_random();
        default: board.fail($sformatf("unknown test %s", test));
      endcase
      finish_run();
    endtask
  endclass

endpackage
