// Predistorter top

module dpd_top
  import dpd_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              reg_clk,
  input  logic                              reg_rst_n,
  input  logic                              apb_psel,
  input  logic                              apb_penable,
  input  logic                              apb_pwrite,
  input  logic [15:0]                       apb_paddr,
  input  logic [31:0]                       apb_pwdata,
  output logic [31:0]                       apb_prdata,
  output logic                              apb_pready,
  output logic                              apb_pslverr,
  input  logic                              trig_in,
  output logic                              trig_out,
  output logic [1:0]                        marker_out,
  output logic [TILES*PHASES*CODE_BITS-1:0] dac_code,
  input  logic                              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains 8 and 9 are stitched after synthesis
  input  logic [SCAN_CHAINS+1:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS+1:0]            scan_out
);

  localparam int TILE_CODE_BITS = PHASES * CODE_BITS;
  localparam int WEST_PAD = (BUS_POSITIONS - EAST_POSITIONS) * SYMBOL_BITS;
  localparam int SLICE_BITS = 64;
  localparam int ROW_BITS = 3 * SLICE_BITS;

  logic core_rst_n;
  logic core_rst_n_reg;
  logic reg_rst_n_sync;
  logic reg_rst_n_core;
  logic tile_rst_n;

  logic sequencer_clk;
  logic sequencer_clock_enable;

  logic access_pending;
  logic start;
  logic stop;
  logic arm;
  logic disarm;
  logic bank_write;
  logic [1:0] length_write;
  logic select_write;
  logic memory_write;
  logic [1:0] mark_write;
  logic [7:0] write_value;
  logic marker_enable_value;
  logic [1:0] pattern_write;
  logic [7:0] pattern_row;
  logic [ROW_BITS-1:0] pattern_data;
  logic [1:0] kernel_write;
  logic [5:0] kernel_word;
  logic [255:0] kernel_data;

  logic playing;
  logic armed;
  logic trigger;
  logic play_bank;
  logic bank_pending;
  logic stop_pending;
  logic [7:0] length_a;
  logic [7:0] length_b;
  logic [31:0] mark_0;
  logic [31:0] mark_1;
  logic sequencer_busy;
  logic issue_real;
  logic [7:0] next_row;
  logic [1:0] read_enable;
  logic [7:0] read_row;
  logic [ROW_BITS-1:0] read_data_a;
  logic [ROW_BITS-1:0] read_data_b;
  logic launch_pass_end;
  logic rows_idle;
  logic [BUS_POSITIONS*SYMBOL_BITS-1:0] sym_launch;
  logic launch_row_valid;
  logic launch_wake;

  logic [4:0] kernel_select;
  logic kernel_memory;
  logic [4:0] kernel_set;
  logic kernel_pending;
  logic kernel_busy;
  logic kernel_read_enable;
  logic [5:0] kernel_read_word;
  logic [255:0] kernel_read_data_0;
  logic [255:0] kernel_read_data_1;
  logic [BEAT_BITS-1:0] kern_launch;
  logic launch_swap;
  logic launch_beat_valid;
  logic [BEAT_INDEX_BITS-1:0] launch_beat;
  logic [CONTROL_BITS-1:0] ctl_launch;

  logic [1:0] pattern_enable;
  logic [1:0][7:0] pattern_address;
  logic [1:0] kernel_enable;
  logic [1:0][5:0] kernel_address;

  logic [TILES-2:0] rst_n_east;
  logic [EAST_POSITIONS*SYMBOL_BITS-1:0] sym_east [TILES-1];
  logic [BEAT_BITS-1:0] kern_east [TILES-1];
  logic [CONTROL_BITS-1:0] ctl_east [TILES-1];
  logic [SCAN_CHAINS-1:0] scan_east [TILES];

  // Reset synchronizers
  dpd_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  dpd_sync u_core_reset_to_reg (
    .clk (reg_clk),
    .d   (rst_n),
    .q   (core_rst_n_reg)
  );

  dpd_sync u_reg_reset_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_rst_n_sync)
  );

  dpd_sync u_reg_reset_to_core (
    .clk (clk),
    .d   (reg_rst_n),
    .q   (reg_rst_n_core)
  );

  // Register port
  dpd_regs u_regs (
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n_sync),
    .core_rst_n_reg      (core_rst_n_reg),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .reg_rst_n_core      (reg_rst_n_core),
    .playing             (playing),
    .armed               (armed),
    .play_bank           (play_bank),
    .bank_pending        (bank_pending),
    .stop_pending        (stop_pending),
    .length_a            (length_a),
    .length_b            (length_b),
    .kernel_pending      (kernel_pending),
    .kernel_memory       (kernel_memory),
    .kernel_select       (kernel_select),
    .kernel_set          (kernel_set),
    .mark_0              (mark_0),
    .mark_1              (mark_1),
    .access_pending      (access_pending),
    .start               (start),
    .stop                (stop),
    .arm                 (arm),
    .disarm              (disarm),
    .bank_write          (bank_write),
    .length_write        (length_write),
    .select_write        (select_write),
    .memory_write        (memory_write),
    .mark_write          (mark_write),
    .write_value         (write_value),
    .marker_enable_value (marker_enable_value),
    .pattern_write       (pattern_write),
    .pattern_row         (pattern_row),
    .pattern_data        (pattern_data),
    .kernel_write        (kernel_write),
    .kernel_word         (kernel_word),
    .kernel_data         (kernel_data)
  );

  // Sequencer clock gate
  assign sequencer_clock_enable = !core_rst_n || access_pending || pattern_write != '0 || kernel_write != '0 || armed
                               || sequencer_busy || kernel_busy;

  dpd_clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (sequencer_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  // Triggers and markers
  dpd_trig u_trig (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .trig_in           (trig_in),
    .playing           (playing),
    .arm               (arm),
    .disarm            (disarm),
    .mark_write        (mark_write),
    .mark_enable_value (marker_enable_value),
    .mark_row_value    (write_value),
    .issue_real        (issue_real),
    .next_row          (next_row),
    .armed             (armed),
    .trigger           (trigger),
    .mark_0            (mark_0),
    .mark_1            (mark_1),
    .trig_out          (trig_out),
    .marker_out        (marker_out)
  );

  // Sequencer
  dpd_seq u_seq (
    .clk              (sequencer_clk),
    .rst_n            (core_rst_n),
    .trigger          (trigger),
    .start            (start),
    .stop             (stop),
    .bank_write       (bank_write),
    .bank_value       (write_value[0]),
    .length_write     (length_write),
    .length_value     (write_value),
    .kernel_pending   (kernel_pending),
    .playing          (playing),
    .play_bank        (play_bank),
    .bank_pending     (bank_pending),
    .stop_pending     (stop_pending),
    .length_a         (length_a),
    .length_b         (length_b),
    .busy             (sequencer_busy),
    .issue_real       (issue_real),
    .next_row         (next_row),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .read_data_a      (read_data_a),
    .read_data_b      (read_data_b),
    .launch_pass_end  (launch_pass_end),
    .rows_idle        (rows_idle),
    .sym_launch       (sym_launch),
    .launch_row_valid (launch_row_valid),
    .launch_wake      (launch_wake)
  );

  // Kernel store
  dpd_kstore u_kstore (
    .clk               (sequencer_clk),
    .rst_n             (core_rst_n),
    .select_write      (select_write),
    .memory_write      (memory_write),
    .write_value       (write_value[4:0]),
    .launch_pass_end   (launch_pass_end),
    .rows_idle         (rows_idle),
    .kernel_select     (kernel_select),
    .kernel_memory     (kernel_memory),
    .kernel_set        (kernel_set),
    .kernel_pending    (kernel_pending),
    .busy              (kernel_busy),
    .read_enable       (kernel_read_enable),
    .read_word         (kernel_read_word),
    .read_data_0       (kernel_read_data_0),
    .read_data_1       (kernel_read_data_1),
    .kern_launch       (kern_launch),
    .launch_swap       (launch_swap),
    .launch_beat_valid (launch_beat_valid),
    .launch_beat       (launch_beat)
  );

  // Pattern SRAMs
  // The write address takes the port without arbitration, because host writes reach only a bank that is not read.
  for (genvar bank = 0; bank < 2; bank++) begin : g_pattern_port
    assign pattern_enable[bank] = read_enable[bank] || pattern_write[bank];
    assign pattern_address[bank] = pattern_write[bank] ? pattern_row : read_row;
  end

  dpd_sram_pattern u_pattern_a0 (
    .clk          (sequencer_clk),
    .chip_enable  (pattern_enable[0]),
    .write_enable (pattern_write[0]),
    .address      (pattern_address[0]),
    .write_data   (pattern_data[0*SLICE_BITS +: SLICE_BITS]),
    .read_data    (read_data_a[0*SLICE_BITS +: SLICE_BITS])
  );
  dpd_sram_pattern u_pattern_a1 (
    .clk          (sequencer_clk),
    .chip_enable  (pattern_enable[0]),
    .write_enable (pattern_write[0]),
    .address      (pattern_address[0]),
    .write_data   (pattern_data[1*SLICE_BITS +: SLICE_BITS]),
    .read_data    (read_data_a[1*SLICE_BITS +: SLICE_BITS])
  );
  dpd_sram_pattern u_pattern_a2 (
    .clk          (sequencer_clk),
    .chip_enable  (pattern_enable[0]),
    .write_enable (pattern_write[0]),
    .address      (pattern_address[0]),
    .write_data   (pattern_data[2*SLICE_BITS +: SLICE_BITS]),
    .read_data    (read_data_a[2*SLICE_BITS +: SLICE_BITS])
  );
  dpd_sram_pattern u_pattern_b0 (
    .clk          (sequencer_clk),
    .chip_enable  (pattern_enable[1]),
    .write_enable (pattern_write[1]),
    .address      (pattern_address[1]),
    .write_data   (pattern_data[0*SLICE_BITS +: SLICE_BITS]),
    .read_data    (read_data_b[0*SLICE_BITS +: SLICE_BITS])
  );
  dpd_sram_pattern u_pattern_b1 (
    .clk          (sequencer_clk),
    .chip_enable  (pattern_enable[1]),
    .write_enable (pattern_write[1]),
    .address      (pattern_address[1]),
    .write_data   (pattern_data[1*SLICE_BITS +: SLICE_BITS]),
    .read_data    (read_data_b[1*SLICE_BITS +: SLICE_BITS])
  );
  dpd_sram_pattern u_pattern_b2 (
    .clk          (sequencer_clk),
    .chip_enable  (pattern_enable[1]),
    .write_enable (pattern_write[1]),
    .address      (pattern_address[1]),
    .write_data   (pattern_data[2*SLICE_BITS +: SLICE_BITS]),
    .read_data    (read_data_b[2*SLICE_BITS +: SLICE_BITS])
  );

  // Kernel SRAMs
  for (genvar memory = 0; memory < 2; memory++) begin : g_kernel_port
    assign kernel_enable[memory] = (kernel_read_enable && kernel_memory == 1'(memory)) || kernel_write[memory];
    assign kernel_address[memory] = kernel_write[memory] ? kernel_word : kernel_read_word;
  end

  dpd_sram_kernel u_kernel0 (
    .clk          (sequencer_clk),
    .chip_enable  (kernel_enable[0]),
    .write_enable (kernel_write[0]),
    .address      (kernel_address[0]),
    .write_data   (kernel_data),
    .read_data    (kernel_read_data_0)
  );
  dpd_sram_kernel u_kernel1 (
    .clk          (sequencer_clk),
    .chip_enable  (kernel_enable[1]),
    .write_enable (kernel_write[1]),
    .address      (kernel_address[1]),
    .write_data   (kernel_data),
    .read_data    (kernel_read_data_1)
  );

  // Tile reset
  // Register the tile reset on the free-running clock, because its release must still leave after the sequencer gate
  // shuts.
  always_ff @(posedge clk) begin
    tile_rst_n <= core_rst_n;
  end

  // Control launch

  assign ctl_launch = {launch_wake, launch_beat, launch_beat_valid, launch_swap, launch_row_valid};

  // Tile row
  dpd_tile u_tile0 (
    .clk        (clk),
    .rst_n_in   (tile_rst_n),
    .rst_n_out  (rst_n_east[0]),
    .sym_in     (sym_launch),
    .sym_out    (sym_east[0]),
    .kern_in    (kern_launch),
    .kern_out   (kern_east[0]),
    .ctl_in     (ctl_launch),
    .ctl_out    (ctl_east[0]),
    .tile_index (TILE_INDEX_BITS'(0)),
    .scan_en    (scan_en),
    .scan_in    (scan_in[SCAN_CHAINS-1:0]),
    .scan_out   (scan_east[0]),
    .dac_code   (dac_code[0*TILE_CODE_BITS +: TILE_CODE_BITS])
  );
  dpd_tile u_tile1 (
    .clk        (clk),
    .rst_n_in   (rst_n_east[0]),
    .rst_n_out  (rst_n_east[1]),
    .sym_in     ({{WEST_PAD{1'b0}}, sym_east[0]}),
    .sym_out    (sym_east[1]),
    .kern_in    (kern_east[0]),
    .kern_out   (kern_east[1]),
    .ctl_in     (ctl_east[0]),
    .ctl_out    (ctl_east[1]),
    .tile_index (TILE_INDEX_BITS'(1)),
    .scan_en    (scan_en),
    .scan_in    (scan_east[0]),
    .scan_out   (scan_east[1]),
    .dac_code   (dac_code[1*TILE_CODE_BITS +: TILE_CODE_BITS])
  );
  dpd_tile u_tile2 (
    .clk        (clk),
    .rst_n_in   (rst_n_east[1]),
    .rst_n_out  (rst_n_east[2]),
    .sym_in     ({{WEST_PAD{1'b0}}, sym_east[1]}),
    .sym_out    (sym_east[2]),
    .kern_in    (kern_east[1]),
    .kern_out   (kern_east[2]),
    .ctl_in     (ctl_east[1]),
    .ctl_out    (ctl_east[2]),
    .tile_index (TILE_INDEX_BITS'(2)),
    .scan_en    (scan_en),
    .scan_in    (scan_east[1]),
    .scan_out   (scan_east[2]),
    .dac_code   (dac_code[2*TILE_CODE_BITS +: TILE_CODE_BITS])
  );
  dpd_tile u_tile3 (
    .clk        (clk),
    .rst_n_in   (rst_n_east[2]),
    .rst_n_out  (rst_n_east[3]),
    .sym_in     ({{WEST_PAD{1'b0}}, sym_east[2]}),
    .sym_out    (sym_east[3]),
    .kern_in    (kern_east[2]),
    .kern_out   (kern_east[3]),
    .ctl_in     (ctl_east[2]),
    .ctl_out    (ctl_east[3]),
    .tile_index (TILE_INDEX_BITS'(3)),
    .scan_en    (scan_en),
    .scan_in    (scan_east[2]),
    .scan_out   (scan_east[3]),
    .dac_code   (dac_code[3*TILE_CODE_BITS +: TILE_CODE_BITS])
  );
  dpd_tile u_tile4 (
    .clk        (clk),
    .rst_n_in   (rst_n_east[3]),
    .rst_n_out  (rst_n_east[4]),
    .sym_in     ({{WEST_PAD{1'b0}}, sym_east[3]}),
    .sym_out    (sym_east[4]),
    .kern_in    (kern_east[3]),
    .kern_out   (kern_east[4]),
    .ctl_in     (ctl_east[3]),
    .ctl_out    (ctl_east[4]),
    .tile_index (TILE_INDEX_BITS'(4)),
    .scan_en    (scan_en),
    .scan_in    (scan_east[3]),
    .scan_out   (scan_east[4]),
    .dac_code   (dac_code[4*TILE_CODE_BITS +: TILE_CODE_BITS])
  );
  dpd_tile u_tile5 (
    .clk        (clk),
    .rst_n_in   (rst_n_east[4]),
    .rst_n_out  (rst_n_east[5]),
    .sym_in     ({{WEST_PAD{1'b0}}, sym_east[4]}),
    .sym_out    (sym_east[5]),
    .kern_in    (kern_east[4]),
    .kern_out   (kern_east[5]),
    .ctl_in     (ctl_east[4]),
    .ctl_out    (ctl_east[5]),
    .tile_index (TILE_INDEX_BITS'(5)),
    .scan_en    (scan_en),
    .scan_in    (scan_east[4]),
    .scan_out   (scan_east[5]),
    .dac_code   (dac_code[5*TILE_CODE_BITS +: TILE_CODE_BITS])
  );
  dpd_tile u_tile6 (
    .clk        (clk),
    .rst_n_in   (rst_n_east[5]),
    .rst_n_out  (rst_n_east[6]),
    .sym_in     ({{WEST_PAD{1'b0}}, sym_east[5]}),
    .sym_out    (sym_east[6]),
    .kern_in    (kern_east[5]),
    .kern_out   (kern_east[6]),
    .ctl_in     (ctl_east[5]),
    .ctl_out    (ctl_east[6]),
    .tile_index (TILE_INDEX_BITS'(6)),
    .scan_en    (scan_en),
    .scan_in    (scan_east[5]),
    .scan_out   (scan_east[6]),
    .dac_code   (dac_code[6*TILE_CODE_BITS +: TILE_CODE_BITS])
  );
  // Leave the east edge of the last tile open
  /* verilator lint_off PINCONNECTEMPTY */
  dpd_tile u_tile7 (
    .clk        (clk),
    .rst_n_in   (rst_n_east[6]),
    .rst_n_out  (),
    .sym_in     ({{WEST_PAD{1'b0}}, sym_east[6]}),
    .sym_out    (),
    .kern_in    (kern_east[6]),
    .kern_out   (),
    .ctl_in     (ctl_east[6]),
    .ctl_out    (),
    .tile_index (TILE_INDEX_BITS'(7)),
    .scan_en    (scan_en),
    .scan_in    (scan_east[6]),
    .scan_out   (scan_east[7]),
    .dac_code   (dac_code[7*TILE_CODE_BITS +: TILE_CODE_BITS])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign scan_out = {2'b00, scan_east[TILES-1]};

endmodule
