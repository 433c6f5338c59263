// Top scan shift bench
`timescale 1ns/1ps

module own_scan_top_tb;
  logic clk = 0;
  logic reg_clk = 0;
  logic [9:0] scan_in;
  logic [9:0] scan_out;
  logic [9:0] done;
  logic [9:0] passed;
  int lengths [10];
  real period_ns = 10.0;
  int flops = -1;
  int total;

  dpd_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(16'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .trig_in(1'b0),
    .trig_out(),
    .marker_out(),
    .dac_code(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chains 0 to 8 shift on clk, chain 9 on reg_clk
  for (genvar chain = 0; chain < 10; chain++) begin : chains
    own_scan_chain #(.CHAIN(chain)) monitor (
      .clk(chain == 9 ? reg_clk : clk),
      .scan_in(scan_in[chain]),
      .scan_out(scan_out[chain])
    );
    assign done[chain] = monitor.finished;
    assign passed[chain] = monitor.passed;
    always @(posedge monitor.finished)
      lengths[chain] = monitor.length;
  end

  // Run both clocks in phase at the shift period
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2);
      clk = ~clk;
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    void'($value$plusargs("flops=%d", flops));
    wait (&done);
    #1;
    total = 0;
    foreach (lengths[chain])
      if (lengths[chain] > 0)
        total += lengths[chain];
    $display("scan: %0d flops on the chains, %0d scan flops in the netlist", total, flops);
    if (&passed && total == flops)
      $display("scan: PASS");
    else
      $display("scan: FAIL");
    $finish;
  end

endmodule
