// Predistorter top-level testbench
`timescale 1ns/1ps

module dpd_top_tb;
  import dpd_tb_pkg::*;
  import dpd_tb_host_pkg::*;

  dpd_tb_if bus ();

  dpd_top dut (
    .clk(bus.clk),
    .rst_n(bus.rst_n),
    .reg_clk(bus.reg_clk),
    .reg_rst_n(bus.reg_rst_n),
    .apb_psel(bus.apb_psel),
    .apb_penable(bus.apb_penable),
    .apb_pwrite(bus.apb_pwrite),
    .apb_paddr(bus.apb_paddr),
    .apb_pwdata(bus.apb_pwdata),
    .apb_prdata(bus.apb_prdata),
    .apb_pready(bus.apb_pready),
    .apb_pslverr(bus.apb_pslverr),
    .trig_in(bus.trig_in),
    .trig_out(bus.trig_out),
    .marker_out(bus.marker_out),
    .dac_code(bus.dac_code),
    .scan_en(1'b0),
    .scan_in(10'd0),
    .scan_out(bus.scan_out)
  );

  string test = "workload";
  real period_ns = 0.889;
  dpd_board board = null;
  dpd_host host = null;
  int reg_reset_edges = 0;

  // Clocks

  initial begin
    longint period_ps;
    longint high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      bus.clk_next_rise_ps = bus.now_ps() + period_ps - high_ps;
      #((period_ps - high_ps) / 1000.0);
      bus.clk = 1;
      #(high_ps / 1000.0);
      bus.clk = 0;
    end
  end

  initial begin
    #1.3;
    forever begin
      bus.reg_clk = 1;
      #(REG_PERIOD_NS / 2);
      bus.reg_clk = 0;
      #(REG_PERIOD_NS / 2);
    end
  end

  always @(posedge bus.clk) begin
    bus.clk_edges++;
    bus.clk_rise_ps = bus.now_ps();
  end

  // Copy the host's pin values to the DUT every 0.1 ns. The host runs in a class, and
  // when it wrote the pins through the virtual interface, Verilator 5.046 left the DUT's
  // combinational decode on the old values.
  always begin
    #(PIN_STEP_NS);
    if (host != null) begin
      bus.rst_n = host.drive_rst_n;
      bus.reg_rst_n = host.drive_reg_rst_n;
      bus.apb_psel = host.drive_apb_psel;
      bus.apb_penable = host.drive_apb_penable;
      bus.apb_pwrite = host.drive_apb_pwrite;
      bus.apb_paddr = host.drive_apb_paddr;
      bus.apb_pwdata = host.drive_apb_pwdata;
      bus.trig_in = host.drive_trig_in;
    end
  end

  // Observe the DUT between core edges
  always @(negedge bus.clk) begin
    if (board != null) begin
      board.note_output(bus.clk_edges, bus.dac_code, bus.trig_out, bus.marker_out, $realtime);
      board.note_trig(bus.clk_edges + 1, bus.trig_in);
      board.advance();
    end
  end

  always @(posedge bus.reg_clk) begin
    if (!bus.reg_rst_n)
      reg_reset_edges++;
    else
      reg_reset_edges = 0;
  end

  // Check that a register reset holds apb_pready low
  always @(negedge bus.reg_clk) begin
    if (board != null && !bus.reg_rst_n && reg_reset_edges >= 4 && bus.apb_pready !== 1'b0)
      board.fail("apb_pready is not low during the register reset");
  end

  // Resets

  always @(negedge bus.rst_n) begin
    bit coincident;
    bus.core_fall_ps = bus.now_ps();
    if (board != null)
      board.note_core_reset_fall(bus.edges_before(bus.core_fall_ps, coincident));
  end

  always @(posedge bus.rst_n) begin
    bit coincident;
    bus.core_rise_ps = bus.now_ps();
    if (board != null)
      board.note_core_reset_rise(bus.edges_before(bus.core_rise_ps, coincident));
  end

  always @(negedge bus.reg_rst_n) begin
    bus.reg_fall_ps = bus.now_ps();
    if (board != null)
      for (int w = 0; w < 8; w++)
        board.staging[w] = 0;
  end

  always @(posedge bus.reg_rst_n)
    bus.reg_rise_ps = bus.now_ps();

  // Run

  initial begin
    string run;
    string text;
    int seed;
    real watchdog_us;
    seed = 1;
    watchdog_us = 100.0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    run = $sformatf("test=%s", test);
    if ($value$plusargs("seed=%s", text))
      run = {run, ",seed=", text};
    board = new(run);
    host = new(bus, board, test, run, seed, period_ns);

    fork
      begin
        #(watchdog_us * 1000.0);
        board.fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
      end
    join_none

    host.run_test();
  end

endmodule
