// Testbench interface
`timescale 1ns/1ps

interface dpd_tb_if;
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [15:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic trig_in = 0;
  logic trig_out;
  logic [1:0] marker_out;
  logic [767:0] dac_code;
  logic [9:0] scan_out;

  int clk_edges = 0;
  longint clk_rise_ps = -1;
  longint clk_next_rise_ps = -1;
  longint core_fall_ps = 0;
  longint core_rise_ps = -1000000;
  longint reg_fall_ps = 0;
  longint reg_rise_ps = -1000000;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // Count core edges strictly before a time
  function automatic int edges_before(longint at_ps, output bit coincident);
    coincident = 0;
    if (clk_rise_ps == at_ps) begin
      coincident = 1;
      return clk_edges - 1;
    end
    if (clk_next_rise_ps == at_ps)
      coincident = 1;
    return clk_edges;
  endfunction
endinterface
