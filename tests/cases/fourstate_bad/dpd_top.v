// dpd_top with a trig_out flop that no reset reaches
module dpd_top (clk, rst_n, reg_clk, reg_rst_n, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata,
    apb_prdata, apb_pready, apb_pslverr, trig_in, trig_out, marker_out, dac_code, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input reg_clk;
 input reg_rst_n;
 input apb_psel;
 input apb_penable;
 input apb_pwrite;
 input [15:0] apb_paddr;
 input [31:0] apb_pwdata;
 output [31:0] apb_prdata;
 output apb_pready;
 output apb_pslverr;
 input trig_in;
 output trig_out;
 output [1:0] marker_out;
 output [767:0] dac_code;
 input scan_en;
 input [9:0] scan_in;
 output [9:0] scan_out;
 wire trig_next;

 DFFHQNx1_ASAP7_75t_R trig_reg (.CLK(clk), .D(trig_next), .QN(trig_out));
 INVx1_ASAP7_75t_R trig_invert (.A(trig_out), .Y(trig_next));
 assign apb_prdata = 32'd0;
 assign apb_pready = 1'b0;
 assign apb_pslverr = 1'b0;
 assign marker_out = 2'd0;
 assign dac_code = {96{8'd128}};
 assign scan_out = 10'd0;
endmodule
