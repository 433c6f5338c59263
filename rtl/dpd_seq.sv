// Pattern sequencer

module dpd_seq
  import dpd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 trigger,
  input  logic                                 start,
  input  logic                                 stop,
  input  logic                                 bank_write,
  input  logic                                 bank_value,
  input  logic [1:0]                           length_write,
  input  logic [7:0]                           length_value,
  input  logic                                 kernel_pending,
  output logic                                 playing,
  output logic                                 play_bank,
  output logic                                 bank_pending,
  output logic                                 stop_pending,
  output logic [7:0]                           length_a,
  output logic [7:0]                           length_b,
  output logic                                 busy,
  output logic                                 issue_real,
  output logic [7:0]                           next_row,
  output logic [1:0]                           read_enable,
  output logic [7:0]                           read_row,
  input  logic [191:0]                         read_data_a,
  input  logic [191:0]                         read_data_b,
  output logic                                 launch_pass_end,
  output logic                                 rows_idle,
  output logic [BUS_POSITIONS*SYMBOL_BITS-1:0] sym_launch,
  output logic                                 launch_row_valid,
  output logic                                 launch_wake
);

  localparam int ROW_BITS = 192;
  localparam int EDGE_BITS = 4 * SYMBOL_BITS;

  logic [1:0] start_stage;
  logic stop_ready;
  logic change_ready;
  logic [7:0] play_length;

  logic issue;
  logic next_real;
  logic next_post;
  logic next_bank;
  logic pass_end;
  logic change_now;
  logic post_left;

  logic [7:0] row_address;
  logic row_valid;
  logic row_real;
  logic row_post;
  logic row_bank;

  logic fetch_valid;
  logic fetch_real;
  logic fetch_end;
  logic fetch_bank;

  logic read_valid;
  logic read_real;
  logic read_end;
  logic [ROW_BITS-1:0] read_register;

  logic [ROW_BITS-1:0] previous_row;
  logic [EDGE_BITS-1:0] tail;

  // Pick the next row address
  // A stop or bank change acts through its ready flag, one edge behind the pending flag, because it applies only at a
  // boundary whose next row leaves two edges after the access.
  assign pass_end = row_valid && row_real && row_address == play_length;
  assign change_now = pass_end && !stop_ready && change_ready;
  assign post_left = row_valid && row_post;

  always_comb begin
    issue = 1'b0;
    next_row = row_address + 8'd1;
    next_real = 1'b1;
    next_post = 1'b0;
    next_bank = play_bank;
    if (start_stage[1]) begin
      issue = 1'b1;
      next_row = play_length;
      next_real = 1'b0;
    end else if (row_valid && !row_post) begin
      issue = 1'b1;
      if (!row_real || pass_end) begin
        next_row = 8'd0;
      end
      if (pass_end && stop_ready) begin
        next_real = 1'b0;
        next_post = 1'b1;
      end
      if (change_now) begin
        next_bank = !play_bank;
      end
    end
  end

  assign issue_real = issue && next_real;

  // Play state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      playing <= 1'b0;
      start_stage <= '0;
      play_bank <= 1'b0;
      bank_pending <= 1'b0;
      change_ready <= 1'b0;
      stop_pending <= 1'b0;
      stop_ready <= 1'b0;
      play_length <= '0;
      length_a <= '0;
      length_b <= '0;
    end else begin
      // Start
      // Keep playing set until the SRAM has sampled the post-roll address, which keeps its bank in use for that read.
      start_stage <= {start_stage[0], trigger || start};
      if (trigger || start) begin
        playing <= 1'b1;
      end else if (post_left) begin
        playing <= 1'b0;
      end

      // Latch the pass length
      if (start_stage[0]) begin
        play_length <= play_bank ? length_b : length_a;
      end else if (change_now) begin
        play_length <= play_bank ? length_a : length_b;
      end

      // Select or change the bank
      if (bank_write && !playing) begin
        play_bank <= bank_value;
      end else if (bank_write && bank_value != play_bank) begin
        bank_pending <= 1'b1;
      end else if (change_now || (post_left && bank_pending)) begin
        play_bank <= !play_bank;
        bank_pending <= 1'b0;
      end
      change_ready <= bank_pending && !change_now && !post_left;

      // Take a stop
      if (stop && playing && !stop_pending) begin
        stop_pending <= 1'b1;
      end else if (post_left) begin
        stop_pending <= 1'b0;
      end
      stop_ready <= stop_pending && !post_left;

      // Length registers
      if (length_write[0]) begin
        length_a <= length_value;
      end
      if (length_write[1]) begin
        length_b <= length_value;
      end
    end
  end

  // Row address and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_real <= 1'b0;
      row_post <= 1'b0;
      row_bank <= 1'b0;
      row_address <= '0;
    end else begin
      row_valid <= issue;
      if (issue) begin
        row_address <= next_row;
        row_real <= next_real;
        row_post <= next_post;
        row_bank <= next_bank;
      end
    end
  end

  assign read_enable = {row_valid && row_bank, row_valid && !row_bank};
  assign read_row = row_address;

  // Follow the row through the SRAM and the read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_real <= 1'b0;
      fetch_end <= 1'b0;
      fetch_bank <= 1'b0;
      read_valid <= 1'b0;
      read_real <= 1'b0;
      read_end <= 1'b0;
    end else begin
      fetch_valid <= row_valid;
      fetch_real <= row_real;
      fetch_end <= pass_end;
      fetch_bank <= row_bank;
      read_valid <= fetch_valid;
      read_real <= fetch_real;
      read_end <= fetch_end;
    end
  end

  // Select the bank into the read register
  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      read_register <= fetch_bank ? read_data_b : read_data_a;
    end
  end

  // Shift the row into the launch register
  always_ff @(posedge clk) begin
    if (read_valid) begin
      previous_row <= read_register;
      tail <= previous_row[ROW_BITS-1 -: EDGE_BITS];
    end
  end

  // The read register already holds the next row and drives bus positions 100 to 103 directly
  assign sym_launch = {read_register[EDGE_BITS-1:0], previous_row, tail};

  // Launch the row control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_row_valid <= 1'b0;
      launch_wake <= 1'b0;
    end else begin
      launch_row_valid <= read_valid && read_real;
      launch_wake <= playing || row_valid || fetch_valid || read_valid || kernel_pending;
    end
  end

  assign launch_pass_end = read_valid && read_end;
  assign rows_idle = !playing && !row_valid && !fetch_valid && !read_valid;
  assign busy = playing || row_valid || fetch_valid || read_valid || launch_row_valid || launch_wake;

endmodule
