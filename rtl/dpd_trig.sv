// Triggers and markers

module dpd_trig (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trig_in,
  input  logic        playing,
  input  logic        arm,
  input  logic        disarm,
  input  logic [1:0]  mark_write,
  input  logic        mark_enable_value,
  input  logic [7:0]  mark_row_value,
  input  logic        issue_real,
  input  logic [7:0]  next_row,
  output logic        armed,
  output logic        trigger,
  output logic [31:0] mark_0,
  output logic [31:0] mark_1,
  output logic        trig_out,
  output logic [1:0]  marker_out
);

  // Address edge to the DAC register
  localparam int DELAY = 16;

  logic [1:0] mark_enable;
  logic [1:0][7:0] mark_row;
  logic [2:0] row_flags;
  logic [2:0] flag_line [DELAY+1];

  // Qualify the trigger
  // Keep trig_in to this one gate before the start flops, because it arrives 490 ps into the cycle.
  assign trigger = trig_in && armed && !playing;

  // Arm
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (trigger || disarm) begin
      armed <= 1'b0;
    end else if (arm) begin
      armed <= 1'b1;
    end
  end

  // Marker registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_enable <= '0;
      mark_row <= '0;
    end else begin
      for (int marker = 0; marker < 2; marker++) begin
        if (mark_write[marker]) begin
          mark_enable[marker] <= mark_enable_value;
          mark_row[marker] <= mark_row_value;
        end
      end
    end
  end

  assign mark_0 = {mark_enable[0], 23'd0, mark_row[0]};
  assign mark_1 = {mark_enable[1], 23'd0, mark_row[1]};

  // Flag the row as its address leaves
  always_comb begin
    row_flags[0] = issue_real && next_row == 8'd0;
    for (int marker = 0; marker < 2; marker++) begin
      row_flags[marker+1] = issue_real && mark_enable[marker] && next_row == mark_row[marker];
    end
  end

  // Delay to the DAC register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= DELAY; stage++) begin
        flag_line[stage] <= '0;
      end
    end else begin
      flag_line[0] <= row_flags;
      for (int stage = 1; stage <= DELAY; stage++) begin
        flag_line[stage] <= flag_line[stage-1];
      end
    end
  end

  assign trig_out = flag_line[DELAY][0];
  assign marker_out = flag_line[DELAY][2:1];

endmodule
