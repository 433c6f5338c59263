// Four-state reset bench
`timescale 1ns/1ps

module own_fourstate_tb;
  localparam real CLK_NS = 0.889;
  localparam real REG_CLK_NS = 4.0;

  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic apb_pready;
  logic apb_pslverr;
  logic trig_out;
  logic [1:0] marker_out;
  logic [767:0] dac_code;
  logic [9:0] scan_out;
  logic [31:0] apb_prdata;
  int errors = 0;
  int checks = 0;

  dpd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(16'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .trig_in(1'b0),
    .trig_out(trig_out),
    .marker_out(marker_out),
    .dac_code(dac_code),
    .scan_en(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  always #(CLK_NS / 2) clk = ~clk;

  initial begin
    #1.3;
    forever #(REG_CLK_NS / 2) reg_clk = ~reg_clk;
  end

  task automatic check(input string when);
    int bad;
    checks++;
    bad = 0;
    if ($isunknown(trig_out)) begin
      $display("fourstate: FAIL %s trig_out is %b", when, trig_out);
      bad++;
    end
    if ($isunknown(marker_out)) begin
      $display("fourstate: FAIL %s marker_out is %b", when, marker_out);
      bad++;
    end
    if ($isunknown(apb_pready)) begin
      $display("fourstate: FAIL %s apb_pready is %b", when, apb_pready);
      bad++;
    end
    if ($isunknown(apb_pslverr)) begin
      $display("fourstate: FAIL %s apb_pslverr is %b", when, apb_pslverr);
      bad++;
    end
    for (int phase = 0; phase < 96; phase++)
      if (dac_code[8 * phase +: 8] !== 8'd128) begin
        if (bad < 8)
          $display("fourstate: FAIL %s dac_code phase %0d is %b", when, phase, dac_code[8 * phase +: 8]);
        bad++;
      end
    errors += bad;
  endtask

  // Release each reset after its minimum length, then idle
  initial begin
    fork
      #(4 * REG_CLK_NS) reg_rst_n = 1;
      #(24 * CLK_NS) rst_n = 1;
    join
    $display("fourstate: resets released at %0.3f ns", $realtime);
    check("at release:");
    repeat (16) begin
      @(negedge clk);
      check($sformatf("at %0.3f ns:", $realtime));
    end
    repeat (2) @(negedge reg_clk);
    check($sformatf("at %0.3f ns:", $realtime));
    $display("fourstate: %0d samples, %0d unknown or wrong outputs", checks, errors);
    if (errors == 0)
      $display("fourstate: PASS");
    else
      $display("fourstate: FAIL");
    $finish;
  end

endmodule
