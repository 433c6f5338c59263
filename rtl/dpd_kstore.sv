// Kernel store

module dpd_kstore
  import dpd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          select_write,
  input  logic                          memory_write,
  input  logic [4:0]                    write_value,
  input  logic                          launch_pass_end,
  input  logic                          rows_idle,
  output logic [4:0]                    kernel_select,
  output logic                          kernel_memory,
  output logic [4:0]                    kernel_set,
  output logic                          kernel_pending,
  output logic                          busy,
  output logic                          read_enable,
  output logic [5:0]                    read_word,
  input  logic [255:0]                  read_data_0,
  input  logic [255:0]                  read_data_1,
  output logic [BEAT_BITS-1:0]          kern_launch,
  output logic                          launch_swap,
  output logic                          launch_beat_valid,
  output logic [BEAT_INDEX_BITS-1:0]    launch_beat
);

  localparam int WORD_BITS = 256;
  localparam int STEP_BITS = 5;

  // Stream steps, where step n is seen at the edge n + 1 after the first word address loads
  localparam int STEP_SECOND_WORD = 3;
  localparam int STEP_FIRST_DATA = 1;
  localparam int STEP_SECOND_DATA = 5;
  localparam int STEP_FIRST_BEAT = 2;
  localparam int STEP_LAST_BEAT = STEP_FIRST_BEAT + BEATS - 1;
  localparam int STEP_SWAP = STEP_FIRST_BEAT + 16;

  // Start the next stream six edges after a swap strobe, because its beat 0 must leave nine edges after the strobe
  localparam int COOLDOWN = 5;

  logic request_valid;
  logic stream_active;
  logic [STEP_BITS-1:0] stream_step;
  logic [4:0] stream_set;
  logic [2:0] cooldown;
  logic [WORD_BITS-1:0] kernel_read;

  logic stream_start;
  logic load_now;
  logic beat_now;
  logic swap_now;

  // Decode the stream step
  assign stream_start = request_valid && !stream_active && cooldown == 3'(COOLDOWN);
  assign load_now = stream_active && (stream_step == STEP_BITS'(STEP_FIRST_DATA)
                                   || stream_step == STEP_BITS'(STEP_SECOND_DATA));
  assign beat_now = stream_active && stream_step >= STEP_BITS'(STEP_FIRST_BEAT)
                 && stream_step <= STEP_BITS'(STEP_LAST_BEAT);

  // Send the strobe with the last row of a pass, or alone once no row is in flight while stopped
  assign swap_now = stream_active && stream_step == STEP_BITS'(STEP_SWAP) && (launch_pass_end || rows_idle);
  assign kernel_pending = request_valid || stream_active;

  // Requests and registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kernel_select <= '0;
      kernel_memory <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      if (select_write) begin
        kernel_select <= write_value;
        request_valid <= 1'b1;
      end else if (stream_start) begin
        request_valid <= 1'b0;
      end
      if (memory_write) begin
        kernel_memory <= write_value[0];
      end
    end
  end

  // Stream and swap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_step <= '0;
      stream_set <= '0;
      kernel_set <= '0;
      cooldown <= 3'(COOLDOWN);
    end else begin
      if (stream_start) begin
        stream_active <= 1'b1;
        stream_step <= '0;
        stream_set <= kernel_select;
      end else if (swap_now) begin
        stream_active <= 1'b0;
      end else if (stream_active && stream_step != STEP_BITS'(STEP_SWAP)) begin
        stream_step <= stream_step + 1'b1;
      end

      if (swap_now) begin
        kernel_set <= stream_set;
        cooldown <= '0;
      end else if (cooldown != 3'(COOLDOWN)) begin
        cooldown <= cooldown + 1'b1;
      end
    end
  end

  // Address the two words of the set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_word <= '0;
    end else begin
      read_enable <= stream_start || (stream_active && stream_step == STEP_BITS'(STEP_SECOND_WORD));
      if (stream_start) begin
        read_word <= {kernel_select, 1'b0};
      end else if (stream_active && stream_step == STEP_BITS'(STEP_SECOND_WORD)) begin
        read_word <= {stream_set, 1'b1};
      end
    end
  end

  // Load each word, then shift it out a beat at a time
  always_ff @(posedge clk) begin
    if (load_now) begin
      kernel_read <= kernel_memory ? read_data_1 : read_data_0;
    end else if (beat_now) begin
      kernel_read <= {{BEAT_BITS{1'b0}}, kernel_read[WORD_BITS-1:BEAT_BITS]};
    end
  end

  // Launch the beat
  always_ff @(posedge clk) begin
    if (beat_now) begin
      kern_launch <= kernel_read[BEAT_BITS-1:0];
    end
  end

  // Launch the kernel control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_swap <= 1'b0;
      launch_beat_valid <= 1'b0;
      launch_beat <= '0;
    end else begin
      launch_swap <= swap_now;
      launch_beat_valid <= beat_now;
      launch_beat <= beat_now ? BEAT_INDEX_BITS'(stream_step - STEP_BITS'(STEP_FIRST_BEAT)) : '0;
    end
  end

  assign busy = kernel_pending || cooldown != 3'(COOLDOWN) || read_enable || launch_swap || launch_beat_valid;

endmodule
