// Tile scan shift bench
`timescale 1ns/1ps

module own_scan_tile_tb;
  logic clk = 0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [7:0] done;
  logic [7:0] passed;
  real period_ns = 10.0;
  int lengths [8];
  int flops = -1;
  int total;

  dpd_tile dut (
    .clk(clk),
    .rst_n_in(1'b1),
    .rst_n_out(),
    .scan_en(1'b1),
    .ctl_in(7'd0),
    .ctl_out(),
    .dac_code(),
    .kern_in(64'd0),
    .kern_out(),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sym_in(208'd0),
    .sym_out(),
    .tile_index(3'd0)
  );

  for (genvar chain = 0; chain < 8; chain++) begin : chains
    own_scan_chain #(.CHAIN(chain)) monitor (
      .clk(clk),
      .scan_in(scan_in[chain]),
      .scan_out(scan_out[chain])
    );
    assign done[chain] = monitor.finished;
    assign passed[chain] = monitor.passed;
    always @(posedge monitor.finished)
      lengths[chain] = monitor.length;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2);
      clk = ~clk;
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
