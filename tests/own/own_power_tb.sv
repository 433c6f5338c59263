// Workload bench with an activity dump
`timescale 1ns/1ps

module own_power_tb;
  dpd_top_tb bench ();

  real start_ns;
  real end_ns;
  string file;

  // Dump one window, then stop, because the bench itself may not write files
  initial begin
    if ($value$plusargs("window_start_ns=%f", start_ns) && $value$plusargs("window_end_ns=%f", end_ns)
        && $value$plusargs("dump=%s", file)) begin
      #(start_ns);
      $display("power: dump of %0.3f to %0.3f ns into %s", start_ns, end_ns, file);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $display("power: window done at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
