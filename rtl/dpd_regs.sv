// Register port

module dpd_regs
  import dpd_pkg::TERMS;
(
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         core_rst_n_reg,
  input  logic         apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  // The access phase needs no check, because pready rises only inside it
  input  logic         apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_rst_n_core,
  input  logic         playing,
  input  logic         armed,
  input  logic         play_bank,
  input  logic         bank_pending,
  input  logic         stop_pending,
  input  logic [7:0]   length_a,
  input  logic [7:0]   length_b,
  input  logic         kernel_pending,
  input  logic         kernel_memory,
  input  logic [4:0]   kernel_select,
  input  logic [4:0]   kernel_set,
  input  logic [31:0]  mark_0,
  input  logic [31:0]  mark_1,
  output logic         access_pending,
  output logic         start,
  output logic         stop,
  output logic         arm,
  output logic         disarm,
  output logic         bank_write,
  output logic [1:0]   length_write,
  output logic         select_write,
  output logic         memory_write,
  output logic [1:0]   mark_write,
  output logic [7:0]   write_value,
  output logic         marker_enable_value,
  output logic [1:0]   pattern_write,
  output logic [7:0]   pattern_row,
  output logic [191:0] pattern_data,
  output logic [1:0]   kernel_write,
  output logic [5:0]   kernel_word,
  output logic [255:0] kernel_data
);

  localparam logic [31:0] ID_VALUE = 32'h4450_0100 | 32'(TERMS);

  // Register word indices
  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CTRL = 4'd1;
  localparam logic [3:0] INDEX_STATUS = 4'd2;
  localparam logic [3:0] INDEX_BANK = 4'd3;
  localparam logic [3:0] INDEX_LEN_A = 4'd4;
  localparam logic [3:0] INDEX_LEN_B = 4'd5;
  localparam logic [3:0] INDEX_KSEL = 4'd6;
  localparam logic [3:0] INDEX_KMEM = 4'd7;
  localparam logic [3:0] INDEX_MARK0 = 4'd8;
  localparam logic [3:0] INDEX_MARK1 = 4'd9;

  // Commit words of the memory windows
  localparam logic [2:0] PATTERN_COMMIT = 3'd5;
  localparam logic [2:0] KERNEL_COMMIT = 3'd7;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_LAUNCH,
    PORT_WAIT,
    PORT_DONE
  } port_state_t;

  port_state_t port_state;

  logic [6:0][31:0] staging;
  logic request_toggle;
  logic request_write;
  logic [14:2] request_address;
  logic [31:0] request_data;

  logic answer_sync;
  logic handshake_idle;

  logic aligned;
  logic register_page;
  logic pattern_window;
  logic kernel_window;
  logic [3:0] register_index;
  logic [2:0] word_index;
  logic commit_word;
  logic lower_word;
  logic core_access;
  logic staging_write;
  logic local_error;
  logic [31:0] local_data;

  logic request_sync;
  logic answer_toggle;
  logic answer_error;
  logic [31:0] answer_data;
  logic perform;

  logic [3:0] request_index;
  logic request_register;
  logic [1:0] request_pattern;
  logic [1:0] request_kernel;
  logic [1:0] bank_in_use;
  logic [3:0] command;
  logic command_multiple;
  logic refused;
  logic [1:0] pattern_accept;
  logic [1:0] kernel_accept;
  logic [31:0] read_value;
  logic [31:0] status;

  // Decode the access in the setup phase
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign register_page = apb_paddr[15:6] == '0;
  assign register_index = apb_paddr[5:2];
  assign pattern_window = apb_paddr[15:13] == 3'b001 || apb_paddr[15:13] == 3'b010;
  assign kernel_window = apb_paddr[15:12] == 4'b0110;
  assign word_index = apb_paddr[4:2];
  assign commit_word = pattern_window ? word_index == PATTERN_COMMIT : word_index == KERNEL_COMMIT;
  assign lower_word = pattern_window ? word_index < PATTERN_COMMIT : word_index < KERNEL_COMMIT;

  always_comb begin
    core_access = 1'b0;
    staging_write = 1'b0;
    local_error = 1'b0;
    local_data = '0;
    if (!aligned) begin
      local_error = 1'b1;
    end else if (register_page) begin
      case (register_index)
        INDEX_ID: begin
          local_error = apb_pwrite;
          local_data = apb_pwrite ? '0 : ID_VALUE;
        end
        INDEX_CTRL: begin
          core_access = apb_pwrite;
        end
        INDEX_STATUS: begin
          local_error = apb_pwrite;
          core_access = !apb_pwrite;
        end
        INDEX_BANK, INDEX_LEN_A, INDEX_LEN_B, INDEX_KSEL, INDEX_KMEM, INDEX_MARK0, INDEX_MARK1: begin
          core_access = 1'b1;
        end
        default: begin
          local_error = 1'b1;
        end
      endcase
    end else if (pattern_window || kernel_window) begin
      if (apb_pwrite && commit_word) begin
        core_access = 1'b1;
      end else if (apb_pwrite && lower_word) begin
        staging_write = 1'b1;
      end else if (apb_pwrite) begin
        local_error = 1'b1;
      end
    end else begin
      local_error = 1'b1;
    end
  end

  // Answer toggle from the core
  dpd_sync u_answer_sync (
    .clk (reg_clk),
    .d   (answer_toggle),
    .q   (answer_sync)
  );

  assign handshake_idle = answer_sync == request_toggle;

  // APB port and request side
  // Hold the request registers until the answer and clear them only on the register reset. The core stops performing,
  // and writes the SRAM of its last access, before this reset reaches them as long as clk runs at most a third of the
  // reg_clk period (interface document, Ports); at a slower clk that write can take the cleared address and data. A
  // cleared request is a read of ID, which the core refuses without effect.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_state <= PORT_IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      staging <= '0;
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (apb_psel) begin
            if (staging_write) begin
              staging[word_index] <= apb_pwdata;
            end
            if (!core_access) begin
              apb_pready <= 1'b1;
              apb_pslverr <= local_error;
              apb_prdata <= local_data;
              port_state <= PORT_DONE;
            end else if (!core_rst_n_reg) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              port_state <= PORT_DONE;
            end else begin
              request_write <= apb_pwrite;
              request_address <= apb_paddr[14:2];
              request_data <= apb_pwdata;
              if (handshake_idle) begin
                request_toggle <= !request_toggle;
                port_state <= PORT_WAIT;
              end else begin
                port_state <= PORT_LAUNCH;
              end
            end
          end
        end
        PORT_LAUNCH: begin
          if (!core_rst_n_reg) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            port_state <= PORT_DONE;
          end else if (handshake_idle) begin
            request_toggle <= !request_toggle;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (handshake_idle) begin
            apb_pready <= 1'b1;
            apb_pslverr <= answer_error;
            apb_prdata <= request_write ? '0 : answer_data;
            port_state <= PORT_DONE;
          end
        end
        default: begin
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata <= '0;
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // Request toggle into the core
  dpd_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  assign access_pending = request_sync != answer_toggle;
  assign perform = access_pending && reg_rst_n_core && rst_n;

  // Decode the held request
  assign request_index = request_address[5:2];
  assign request_register = request_address[14:6] == '0;
  assign request_pattern = {request_address[14:13] == 2'b10, request_address[14:13] == 2'b01};
  assign request_kernel = {request_address[14:11] == 4'b1101, request_address[14:11] == 4'b1100};
  assign command = request_data[3:0];
  assign command_multiple = (command & (command - 4'd1)) != '0;

  // A bank is in use while it plays, while armed with it, and while a change to it waits
  assign bank_in_use[0] = ((playing || armed) && !play_bank) || (bank_pending && play_bank);
  assign bank_in_use[1] = ((playing || armed) && play_bank) || (bank_pending && !play_bank);

  assign status = {19'd0, kernel_set, 1'b0, kernel_memory, kernel_pending, stop_pending, bank_pending, play_bank,
                   armed, playing};

  // Refusals and read data
  always_comb begin
    refused = 1'b0;
    read_value = '0;
    if (request_register && request_write) begin
      case (request_index)
        INDEX_CTRL: begin
          refused = command_multiple
                 || (command[0] && (playing || armed || kernel_pending))
                 || (command[2] && (playing || kernel_pending));
        end
        INDEX_BANK: begin
          refused = armed || bank_pending || stop_pending;
        end
        INDEX_LEN_A: begin
          refused = bank_in_use[0];
        end
        INDEX_LEN_B: begin
          refused = bank_in_use[1];
        end
        INDEX_KSEL: begin
          refused = armed;
        end
        INDEX_KMEM: begin
          refused = kernel_pending;
        end
        INDEX_MARK0, INDEX_MARK1: begin
          refused = 1'b0;
        end
        default: begin
          refused = 1'b1;
        end
      endcase
    end else if (request_register) begin
      case (request_index)
        INDEX_STATUS: read_value = status;
        INDEX_BANK: read_value = {31'd0, play_bank ^ bank_pending};
        INDEX_LEN_A: read_value = {24'd0, length_a};
        INDEX_LEN_B: read_value = {24'd0, length_b};
        INDEX_KSEL: read_value = {27'd0, kernel_select};
        INDEX_KMEM: read_value = {31'd0, kernel_memory};
        INDEX_MARK0: read_value = mark_0;
        INDEX_MARK1: read_value = mark_1;
        default: refused = 1'b1;
      endcase
    end else if (request_write && request_pattern != '0) begin
      refused = (request_pattern & bank_in_use) != '0;
    end else if (request_write && request_kernel != '0) begin
      refused = request_kernel[kernel_memory];
    end else begin
      refused = 1'b1;
    end
  end

  // Commands into the core
  always_comb begin
    start = 1'b0;
    stop = 1'b0;
    arm = 1'b0;
    disarm = 1'b0;
    bank_write = 1'b0;
    length_write = '0;
    select_write = 1'b0;
    memory_write = 1'b0;
    mark_write = '0;
    pattern_accept = '0;
    kernel_accept = '0;
    if (perform && request_write && !refused) begin
      if (request_register) begin
        start = request_index == INDEX_CTRL && command[0];
        stop = request_index == INDEX_CTRL && command[1];
        arm = request_index == INDEX_CTRL && command[2];
        disarm = request_index == INDEX_CTRL && command[3];
        bank_write = request_index == INDEX_BANK;
        length_write[0] = request_index == INDEX_LEN_A;
        length_write[1] = request_index == INDEX_LEN_B;
        select_write = request_index == INDEX_KSEL;
        memory_write = request_index == INDEX_KMEM;
        mark_write[0] = request_index == INDEX_MARK0;
        mark_write[1] = request_index == INDEX_MARK1;
      end else begin
        pattern_accept = request_pattern;
        kernel_accept = request_kernel;
      end
    end
  end

  // Write the SRAMs one edge after the access
  // Registering the enables keeps the refusal logic off the SRAM pins. The bank or SRAM was free at the access, and
  // the held address and data stay put until the answer has crossed back, or under a register reset until after this
  // write as long as clk runs at most a third of the reg_clk period (interface document, Ports).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pattern_write <= '0;
      kernel_write <= '0;
    end else begin
      pattern_write <= pattern_accept;
      kernel_write <= kernel_accept;
    end
  end

  assign write_value = request_data[7:0];
  assign marker_enable_value = request_data[31];
  assign pattern_row = request_address[12:5];
  assign kernel_word = request_address[10:5];
  assign pattern_data = {request_data, staging[4:0]};
  assign kernel_data = {request_data, staging[6:0]};

  // Answer the request
  // While the register reset is seen here, follow the toggle without performing or answering. A request cut off by
  // that reset is then dropped whole.
  always_ff @(posedge clk) begin
    if (!reg_rst_n_core) begin
      answer_toggle <= request_sync;
    end else if (access_pending) begin
      answer_toggle <= request_sync;
      answer_error <= !rst_n || refused;
      answer_data <= rst_n && !refused ? read_value : '0;
    end
  end

endmodule
