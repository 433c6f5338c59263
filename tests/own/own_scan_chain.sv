// Scan chain checker
`timescale 1ns/1ps

module own_scan_chain #(
  parameter int CHAIN = 0
) (
  input  logic clk,
  output logic scan_in,
  input  logic scan_out
);
  int cycles = 4096;
  int length = -1;
  bit inverted = 0;
  int checked = 0;
  int errors = 0;
  bit passed = 0;
  bit finished = 0;
  bit stream [];
  string sense;

  initial begin
    int unsigned state;
    longint unsigned window;
    longint unsigned signature;
    void'($value$plusargs("cycles=%d", cycles));
    stream = new[cycles];
    window = 0;
    signature = 0;
    scan_in = 0;

    // Fill a xorshift stream of its own for each chain
    state = 32'h1234_5678 + CHAIN * 32'h9e37_79b9;
    for (int i = 0; i < cycles; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      stream[i] = state[0];
      if (i < 64)
        signature = {signature[62:0], state[0]};
    end

    // Sample at each falling edge, then drive the next bit
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      window = {window[62:0], scan_out};
      if (length < 0 && k >= 63) begin
        if (window == signature) begin
          length = k - 63;
          inverted = 0;
        end else if (window == ~signature) begin
          length = k - 63;
          inverted = 1;
        end
      end else if (length >= 0) begin
        checked++;
        if (scan_out !== (stream[k - length] ^ inverted))
          errors++;
      end
      scan_in = stream[k];
    end

    // Judge the chain
    if (length < 0) begin
      $display("scan: chain %0d FAIL pattern never arrived in %0d cycles", CHAIN, cycles);
    end else if (inverted != length[0]) begin
      $display("scan: chain %0d FAIL %0d flops but the pattern arrived %s", CHAIN, length,
               inverted ? "inverted" : "true");
    end else if (errors != 0 || checked < 64) begin
      $display("scan: chain %0d FAIL %0d flops, %0d of %0d later bits wrong", CHAIN, length, errors, checked);
    end else begin
      passed = 1;
      sense = inverted ? "inverted" : "true";
      $display("scan: chain %0d %0d flops, %0d bits checked, %s", CHAIN, length, checked + 64, sense);
    end
    finished = 1;
  end

endmodule
