// Tile clock gate check
`timescale 1ns/1ps

// Every clock gate cell registers itself in dpd_tb_gate_pkg. The check in each dpd_tile claims
// the one gate whose instance lies inside its own tile, so the same check runs on the RTL, on
// the flattened tile of a mutant and on netlists, where the gate's output net may have lost
// its name.

module dpd_tb_gate_probe (
  input wire gated_clk
);
  int id = -1;

  initial id = dpd_tb_gate_pkg::add_gate($sformatf("%m"));

  always @(posedge gated_clk)
    if (id >= 0)
      dpd_tb_gate_pkg::gate_edges[id]++;
endmodule

module dpd_tb_tile_gate_check
  import dpd_pkg::*;
(
  input logic                       clk,
  input logic                       rst_n_out,
  input logic [CONTROL_BITS-1:0]    ctl_out,
  input logic [TILE_INDEX_BITS-1:0] tile_index
);
  // Tile k keeps its clock for 13 - k edges after an entry
  localparam int DRAIN_EDGES = 13;

  // Arm on a reset of at least this many cycles, so that a random start settles first
  localparam int ARM_CYCLES = 16;

  string scope = "";
  int gate = -1;
  int tile = 0;
  int hold = 0;
  logic [15:0] run_window = '0;
  logic [15:0] stop_window = '0;
  int reset_run = 0;
  bit armed = 0;
  bit reset_before = 0;
  bit data_before = 0;
  logic [15:0] entries = '0;
  longint seen = 0;
  longint edge_number = 0;

  // Take the tile's own scope from the check's instance name, which the bind below sets
  initial begin
    string name = $sformatf("%m");
    string suffix = ".gate_check";
    for (int i = name.len() - suffix.len(); i > 0; i--)
      if (name.substr(i, i + suffix.len() - 1) == suffix) begin
        scope = name.substr(0, i - 1);
        break;
      end
  end

  // Judge each edge between the edges, where the tile's registers are settled. At edge X the
  // bits of entries stand for control words loaded at X-1, X-2 and so on.
  always @(negedge clk) begin
    bit reset_now;
    bit data_now;
    bit entry_now;
    bit fired;
    bit must_run;
    bit must_stop;
    string why;

    edge_number++;
    reset_now = rst_n_out !== 1'b1;
    data_now = ctl_out[CONTROL_ROW_VALID] || ctl_out[CONTROL_SWAP] || ctl_out[CONTROL_BEAT_VALID];
    entry_now = data_now || ctl_out[CONTROL_WAKE];

    if (!armed) begin
      reset_run = reset_now ? reset_run + 1 : 0;
      if (reset_run >= ARM_CYCLES) begin
        armed = 1;
        tile = int'(tile_index);
        hold = DRAIN_EDGES - tile;
        stop_window = 16'((1 << hold) - 1);
        run_window = stop_window & ~16'd1;
        gate = dpd_tb_gate_pkg::find_gate(scope);
        assert (gate != -1)
          else $error("tile %0d (%s): no clock gate cell found inside the tile", tile, scope);
        assert (gate != -2)
          else $error("tile %0d (%s): more than one clock gate cell inside the tile", tile, scope);
        assert (dpd_tb_gate_pkg::tile_gate[tile] == -1)
          else $error("tile %0d (%s): tile index already taken by another tile", tile, scope);
        dpd_tb_gate_pkg::tile_gate[tile] = gate;
        dpd_tb_gate_pkg::tiles_checked++;
        seen = dpd_tb_gate_pkg::gate_edges[gate];
        $display("%0.3f ns tile %0d: clock gate check armed on %s", $realtime, tile,
                 dpd_tb_gate_pkg::gate_names[gate]);
      end
    end else begin
      fired = dpd_tb_gate_pkg::gate_edges[gate] != seen;
      seen = dpd_tb_gate_pkg::gate_edges[gate];

      // Clocked while the tile's reset is asserted, at the edge that loads a row, beat or swap
      // and the next, and from two edges after any entry until 13 - k edges after it
      must_run = reset_before || data_now || data_before || (entries & run_window) != '0;
      if (reset_before)
        why = "is in reset";
      else if (data_now || data_before)
        why = "loads a row, kernel beat or swap";
      else
        why = "drains its last entry";
      assert (!must_run || fired)
        else $error("tile %0d: clock gate shut at core edge %0d, where the tile %s", tile,
                    edge_number, why);

      // Shut once the last entry has drained and the reset has ended
      must_stop = !reset_before && !entry_now && (entries & stop_window) == '0;
      assert (!must_stop || !fired)
        else $error("tile %0d: clock gate open at core edge %0d with no reset and no entry in the last %0d edges",
                    tile, edge_number, hold + 1);
      dpd_tb_gate_pkg::edges_checked++;
    end

    // A reset clears what the tile had taken in, so older entries need no drain
    entries = reset_now ? '0 : {entries[14:0], entry_now};
    data_before = reset_now ? 1'b0 : data_now;
    reset_before = reset_now;
  end
endmodule

bind dpd_tile dpd_tb_tile_gate_check gate_check (
  .clk        (clk),
  .rst_n_out  (rst_n_out),
  .ctl_out    (ctl_out),
  .tile_index (tile_index)
);

bind ICGx1_ASAP7_75t_L dpd_tb_gate_probe gate_probe (.gated_clk(GCLK));
