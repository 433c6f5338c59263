// Predistorter scoreboard
`timescale 1ns/1ps

package dpd_tb_pkg;

  localparam int PHASES = 96;
  localparam int LATENCY = 16;
  localparam int RING = 64;
  localparam int HISTORY = 64;
  localparam int NEVER = -1000000;
  localparam int UNKNOWN_KERNEL = 'hFFFF;

  // the row that leaves at edge E is compared with the DUT after edge E + LAG + 1
  localparam int LAG = LATENCY - 1;

  // Readings trail the newest observation by this many edges, so that an access
  // launched late, or aborted by a register reset, is known before its window opens.
  localparam int DELAY = 30;

  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_CTRL = 16'h0004;
  localparam bit [15:0] ADDR_STATUS = 16'h0008;
  localparam bit [15:0] ADDR_BANK = 16'h000C;
  localparam bit [15:0] ADDR_LEN_A = 16'h0010;
  localparam bit [15:0] ADDR_LEN_B = 16'h0014;
  localparam bit [15:0] ADDR_KSEL = 16'h0018;
  localparam bit [15:0] ADDR_KMEM = 16'h001C;
  localparam bit [15:0] ADDR_MARK0 = 16'h0020;
  localparam bit [15:0] ADDR_MARK1 = 16'h0024;
  localparam bit [15:0] BASE_PATTERN_A = 16'h2000;
  localparam bit [15:0] BASE_PATTERN_B = 16'h4000;
  localparam bit [15:0] BASE_KERNEL_0 = 16'h6000;
  localparam bit [15:0] BASE_KERNEL_1 = 16'h6800;
  localparam bit [15:0] END_WINDOWS = 16'h7000;

  localparam bit [31:0] CMD_START = 32'h1;
  localparam bit [31:0] CMD_STOP = 32'h2;
  localparam bit [31:0] CMD_ARM = 32'h4;
  localparam bit [31:0] CMD_DISARM = 32'h8;

  localparam int ST_PLAYING = 0;
  localparam int ST_ARMED = 1;
  localparam int ST_BANK = 2;
  localparam int ST_BANK_PENDING = 3;
  localparam int ST_STOP_PENDING = 4;
  localparam int ST_KERNEL_PENDING = 5;
  localparam int ST_KMEM = 6;

  typedef enum bit [1:0] {ROW_NONE, ROW_PRE, ROW_PASS, ROW_POST} row_kind_e;

  typedef struct packed {
    row_kind_e kind;
    bit bank;
    bit [7:0] row;
    bit [15:0] kernel;
    bit trig;
    bit [1:0] marker;
  } row_t;

  typedef enum int {ACCESS_REG, ACCESS_ERR, ACCESS_CORE} access_kind_e;

  typedef enum int {
    OP_NONE, OP_CTRL, OP_READ_STATUS, OP_READ_REG, OP_WRITE_REG,
    OP_PATTERN_COMMIT, OP_KERNEL_COMMIT
  } op_e;

  // Answer a reading expects, with the values each data bit may take
  typedef struct {
    int access;
    int first_edge;
    int core_edge;
    bit err_ok;
    bit status;
    bit ready;
    bit err;
    bit [31:0] can0;
    bit [31:0] can1;
  } answer_t;

  function automatic int level(bit [1:0] bits);
    case (bits)
      2'b00: return -3;
      2'b01: return -1;
      2'b11: return 1;
      default: return 3;
    endcase
  endfunction

  // Kernel set
  class dpd_kernel;
    int linear[9];
    int coef[$];
    int pos_a[$];
    int pos_b[$];
    int pos_c[$];

    function new(bit [511:0] bits, int terms);
      for (int i = 0; i < 9; i++)
        linear[i] = int'($signed(bits[10*i +: 10]));
      for (int t = 0; t < terms; t++) begin
        int base = 90 + 22 * t;
        coef.push_back(int'($signed(bits[base +: 10])));
        pos_a.push_back(int'(bits[base + 10 +: 4]));
        pos_b.push_back(int'(bits[base + 14 +: 4]));
        pos_c.push_back(int'(bits[base + 18 +: 4]));
      end
    endfunction

    // Filter one row against the rows sent before and after it
    function bit [8*PHASES-1:0] filter(bit [191:0] prev, bit [191:0] cur, bit [191:0] next);
      int s[PHASES + 8];
      bit [8*PHASES-1:0] codes;

      // gather the window
      for (int j = 0; j < 4; j++)
        s[j] = level(prev[2*(92+j) +: 2]);
      for (int j = 0; j < PHASES; j++)
        s[4+j] = level(cur[2*j +: 2]);
      for (int j = 0; j < 4; j++)
        s[PHASES+4+j] = level(next[2*j +: 2]);

      for (int n = 0; n < PHASES; n++) begin
        int y = 0;
        int q;
        for (int i = 0; i < 9; i++)
          y += linear[i] * s[n+i];
        foreach (coef[t]) begin
          int product;
          if (pos_a[t] > 8 || pos_b[t] > 8)
            continue;
          product = coef[t] * s[n+pos_a[t]] * s[n+pos_b[t]];
          if (pos_c[t] <= 8)
            product *= s[n+pos_c[t]];
          y += product;
        end

        // round half up, saturate, offset
        q = (y + 32) >>> 6;
        if (q > 127)
          q = 127;
        if (q < -128)
          q = -128;
        codes[8*n +: 8] = 8'(q + 128);
      end
      return codes;
    endfunction
  endclass

  // Host access
  class dpd_access;
    int index;
    bit write;
    bit [15:0] addr;
    bit [31:0] data;
    access_kind_e kind;
    op_e op;
    bit [31:0] expect_data;
    bit expect_any;
    bit [255:0] commit_bits;
    int first_edge;
    int last_edge;
    bit may_refuse;
    bit may_drop;
    bit any_answer;
    bit must_err;
    bit at_once;
    bit lenient;
    bit answered;
    bit aborted;
    bit answer_err;
    bit [31:0] answer_data;
    int answer_edge;
    realtime answer_time;
    int waits;

    function new(bit write, bit [15:0] addr, bit [31:0] data);
      index = -1;
      this.write = write;
      this.addr = addr;
      this.data = data;
      kind = ACCESS_REG;
      op = OP_NONE;
      expect_data = 0;
      expect_any = 0;
      commit_bits = 0;
      first_edge = 0;
      last_edge = 0;
      may_refuse = 0;
      may_drop = 0;
      any_answer = 0;
      must_err = 0;
      at_once = 0;
      lenient = 0;
      answered = 0;
      aborted = 0;
      answer_err = 0;
      answer_data = 0;
      answer_edge = 0;
      answer_time = 0;
      waits = 0;
    endfunction

    function bit is_read();
      return op == OP_READ_STATUS || op == OP_READ_REG;
    endfunction

    function string name();
      return $sformatf("%s 0x%04h%s", write ? "write" : "read", addr,
                       write ? $sformatf(" data 0x%08h", data) : "");
    endfunction
  endclass

  typedef class dpd_board;

  // Core state under one choice of the timing that the port leaves open
  class dpd_reading;
    dpd_board board;
    string why;
    bit dead;

    // The swap strobe may leave the launch register with the last old row or with
    // the first new one. Each reading keeps one choice for the whole run.
    bit strobe_late;

    bit in_reset;
    bit armed;
    bit bank;
    bit bank_pending;
    bit pending_bank;
    int bank_edge;
    bit stop_pending;
    int stop_edge;
    bit playing;
    bit kmem;
    bit [7:0] len[2];
    bit [4:0] ksel;
    bit [31:0] mark[2];

    int mode;
    int start_edge;
    int play_len;
    int post_edge;
    row_t last;
    row_t older;
    row_t oldest;

    int active_kernel;
    int kset;
    int kset_before;
    int last_strobe;
    bit request_valid;
    int request_kernel;
    int request_set;
    int request_edge;
    bit loaded_valid;
    int loaded_kernel;
    int loaded_set;
    int loaded_beat;

    int next_access;
    int branched_access;
    answer_t answers[$];
    bit [31:0] history[HISTORY];

    localparam int MODE_IDLE = 0;
    localparam int MODE_STARTING = 1;
    localparam int MODE_PLAYING = 2;

    function new(dpd_board board, bit strobe_late);
      this.board = board;
      this.strobe_late = strobe_late;
      why = "";
      dead = 0;
      next_access = 0;
      branched_access = -1;
      core_reset();
      for (int i = 0; i < HISTORY; i++)
        history[i] = 0;
    endfunction

    function dpd_reading copy();
      dpd_reading twin;
      twin = new this;
      return twin;
    endfunction

    function void core_reset();
      in_reset = 1;
      armed = 0;
      bank = 0;
      bank_pending = 0;
      pending_bank = 0;
      bank_edge = NEVER;
      stop_pending = 0;
      stop_edge = NEVER;
      playing = 0;
      kmem = 0;
      len[0] = 0;
      len[1] = 0;
      ksel = 0;
      mark[0] = 0;
      mark[1] = 0;
      mode = MODE_IDLE;
      start_edge = NEVER;
      play_len = 1;
      post_edge = NEVER;
      last = '0;
      older = '0;
      oldest = '0;
      active_kernel = 0;
      kset = 0;
      kset_before = 0;
      last_strobe = NEVER;
      request_valid = 0;
      request_kernel = 0;
      request_set = 0;
      request_edge = NEVER;
      loaded_valid = 0;
      loaded_kernel = 0;
      loaded_set = 0;
      loaded_beat = NEVER;
    endfunction

    function bit kernel_pending(int at);
      return request_valid || loaded_valid || at <= last_strobe;
    endfunction

    // STATUS as read before edge at
    function bit [31:0] status(int at);
      bit [31:0] value = 0;
      value[ST_PLAYING] = playing;
      value[ST_ARMED] = armed;
      value[ST_BANK] = bank;
      value[ST_BANK_PENDING] = bank_pending;
      value[ST_STOP_PENDING] = stop_pending;
      value[ST_KERNEL_PENDING] = kernel_pending(at);
      value[ST_KMEM] = kmem;
      value[12:8] = 5'(at > last_strobe ? kset : kset_before);
      return value;
    endfunction

    function bit in_use(bit which);
      return (playing && bank == which) || (bank_pending && pending_bank == which) ||
             (armed && bank == which);
    endfunction

    function row_t make_row(row_kind_e kind, int row);
      row_t value = '0;
      value.kind = kind;
      value.bank = bank;
      value.row = 8'(row);
      if (kind == ROW_PASS) begin
        value.kernel = 16'(active_kernel);
        value.trig = row == 0;
        for (int n = 0; n < 2; n++)
          value.marker[n] = mark[n][31] && mark[n][7:0] == 8'(row);
      end
      return value;
    endfunction

    function void swap(int strobe);
      active_kernel = loaded_kernel;
      kset_before = kset;
      kset = loaded_set;
      last_strobe = strobe;
      loaded_valid = 0;
      loaded_beat = NEVER;
    endfunction

    function void start(int at);
      mode = MODE_STARTING;
      start_edge = at;
      armed = 0;
      playing = 1;
      play_len = int'(len[bank]) + 1;
    endfunction

    // Advance the core by one edge, performing access a there unless it is null
    function void step(int at, dpd_access a, bit refuse);
      bit pre_armed = armed;
      bit pre_playing = playing;
      bit refused = 0;
      bit [31:0] read_value = 0;
      bit is_status = 0;
      row_t shifted;

      // judge the access on the state before the edge
      if (a != null) begin
        answer_t answer;
        if (refuse || in_reset)
          refused = 1;
        else
          judge(a, at, refused, read_value, is_status);
        answer.access = a.index;
        answer.first_edge = a.is_read() ? a.first_edge : at;
        answer.core_edge = at;
        answer.err_ok = a.is_read() && a.may_refuse;
        answer.status = is_status && !refused;
        answer.ready = !answer.status;
        answer.err = refused;
        answer.can0 = ~read_value;
        answer.can1 = read_value;
        answers.push_back(answer);
      end

      // The row comes back from a function of its own. Written to a local here by the
      // sequencer, it was lost in Verilator 5.046.
      shifted = in_reset ? '0 : next_address(at, pre_armed, pre_playing);
      oldest = older;
      older = last;
      last = shifted;

      if (a != null && !refused && !in_reset)
        apply(a, at);

      history[(at + 1) % HISTORY] = status(at + 1);
      tidy(at);
    endfunction

    // Forget edges that can no longer change anything, so that readings merge
    function void tidy(int at);
      if (mode != MODE_STARTING)
        start_edge = NEVER;
      if (!bank_pending)
        bank_edge = NEVER;
      if (!stop_pending)
        stop_edge = NEVER;
      if (mode != MODE_IDLE || !playing && at > post_edge + 1)
        post_edge = NEVER;
      if (!request_valid)
        request_edge = NEVER;
      if (at > last_strobe + 9) begin
        last_strobe = NEVER;
        kset_before = kset;
      end
      if (next_access > branched_access)
        branched_access = -1;
    endfunction

    // Row address that leaves at an edge, with the sequencer's own updates
    function row_t next_address(int at, bit pre_armed, bit pre_playing);
      row_t next_row = '0;

      // end of play one edge after the post-roll
      if (mode == MODE_IDLE && playing && at > post_edge) begin
        playing = 0;
        stop_pending = 0;
      end

      case (mode)
        MODE_STARTING: begin
          if (at == start_edge + 2) begin
            next_row = make_row(ROW_PRE, play_len - 1);
            mode = MODE_PLAYING;
          end
        end
        MODE_PLAYING: begin
          if (last.kind == ROW_PRE)
            next_row = make_row(ROW_PASS, 0);
          else if (int'(last.row) < play_len - 1)
            next_row = make_row(ROW_PASS, int'(last.row) + 1);
          else begin
            // boundary: kernel swap, then stop or bank change
            if (loaded_valid && loaded_beat + 13 <= at - 1)
              swap(at - 1 + (strobe_late ? 4 : 3));
            if (stop_pending && stop_edge <= at - 2) begin
              next_row = make_row(ROW_POST, 0);
              mode = MODE_IDLE;
              post_edge = at;
              if (bank_pending) begin
                bank = pending_bank;
                bank_pending = 0;
              end
            end else begin
              if (bank_pending && bank_edge <= at - 2) begin
                bank = pending_bank;
                bank_pending = 0;
                play_len = int'(len[bank]) + 1;
              end
              next_row = make_row(ROW_PASS, 0);
            end
          end
        end
        default: ;
      endcase

      // swap at once while stopped
      if (mode == MODE_IDLE && loaded_valid && at >= loaded_beat + 16 && at > post_edge)
        swap(at);

      // start a stream
      if (request_valid && !loaded_valid && at >= request_edge + 4 && at >= last_strobe + 9) begin
        loaded_valid = 1;
        loaded_beat = at;
        loaded_kernel = request_kernel;
        loaded_set = request_set;
        request_valid = 0;
      end

      if (pre_armed && !pre_playing && board.trig_sample(at))
        start(at);
      return next_row;
    endfunction

    // Decide the refusal and read data of an access
    function void judge(dpd_access a, int at, output bit refused, output bit [31:0] value,
                        output bit is_status);
      refused = 0;
      value = 0;
      is_status = 0;
      case (a.op)
        OP_CTRL: begin
          case (a.data[3:0])
            4'h1: refused = playing || armed || kernel_pending(at);
            4'h4: refused = playing || kernel_pending(at);
            default: ;
          endcase
        end
        OP_READ_STATUS: begin
          is_status = 1;
          value = history[at % HISTORY];
        end
        OP_READ_REG: begin
          case (a.addr)
            ADDR_BANK: value = bank_pending ? 32'(pending_bank) : 32'(bank);
            ADDR_LEN_A: value = 32'(len[0]);
            ADDR_LEN_B: value = 32'(len[1]);
            ADDR_KSEL: value = 32'(ksel);
            ADDR_KMEM: value = 32'(kmem);
            ADDR_MARK0: value = mark[0];
            ADDR_MARK1: value = mark[1];
            default: ;
          endcase
        end
        OP_WRITE_REG: begin
          case (a.addr)
            ADDR_BANK: refused = armed || bank_pending || stop_pending;
            ADDR_LEN_A: refused = in_use(0);
            ADDR_LEN_B: refused = in_use(1);
            ADDR_KSEL: refused = armed;
            ADDR_KMEM: refused = kernel_pending(at);
            default: ;
          endcase
        end
        OP_PATTERN_COMMIT: refused = in_use(a.addr >= BASE_PATTERN_B);
        OP_KERNEL_COMMIT: refused = kmem == (a.addr >= BASE_KERNEL_1);
        default: ;
      endcase
    endfunction

    // Apply an accepted access after the edge
    function void apply(dpd_access a, int at);
      case (a.op)
        OP_CTRL: begin
          case (a.data[3:0])
            4'h1: start(at);
            4'h2: begin
              if (playing && !stop_pending) begin
                stop_pending = 1;
                stop_edge = at;
              end
            end
            4'h4: armed = 1;
            4'h8: armed = 0;
            default: ;
          endcase
        end
        OP_WRITE_REG: begin
          case (a.addr)
            ADDR_BANK: begin
              if (!playing)
                bank = a.data[0];
              else if (a.data[0] != bank) begin
                bank_pending = 1;
                pending_bank = a.data[0];
                bank_edge = at;
              end
            end
            ADDR_LEN_A: len[0] = a.data[7:0];
            ADDR_LEN_B: len[1] = a.data[7:0];
            ADDR_KSEL: begin
              ksel = a.data[4:0];
              request_valid = 1;
              request_set = int'(a.data[4:0]);
              request_kernel = board.snapshot(kmem, request_set, at);
              request_edge = at;
            end
            ADDR_KMEM: kmem = a.data[0];
            ADDR_MARK0: mark[0] = a.data & 32'h8000_00FF;
            ADDR_MARK1: mark[1] = a.data & 32'h8000_00FF;
            default: ;
          endcase
        end
        default: ;
      endcase
    endfunction

    // Compare the answers that have come back
    function void check_answers(int at);
      answer_t keep[$];
      foreach (answers[i]) begin
        dpd_access a = board.accesses[answers[i].access];
        answer_t answer = answers[i];
        if (!answer.ready && at >= answer.core_edge + 5) begin
          widen_status(answer);
          answer.ready = 1;
        end
        if ((a.aborted && !a.answered) || a.any_answer)
          continue;
        if (!a.answered || !answer.ready) begin
          keep.push_back(answer);
          continue;
        end
        if (a.answer_err && answer.err_ok)
          continue;
        if (a.answer_err != answer.err) begin
          kill($sformatf("%s answered %s, expected %s (core edge %0d)", a.name(),
                         a.answer_err ? "pslverr" : "okay", answer.err ? "pslverr" : "okay",
                         answer.core_edge));
          return;
        end
        if (a.write || answer.err)
          continue;
        for (int b = 0; b < 32; b++) begin
          if (a.answer_data[b] ? !answer.can1[b] : !answer.can0[b]) begin
            kill($sformatf("%s returned 0x%08h, expected 0x%08h (bit %0d, core edge %0d)",
                           a.name(), a.answer_data, answer.can1 & ~answer.can0, b,
                           answer.core_edge));
            return;
          end
        end
      end
      answers = keep;
    endfunction

    // Let STATUS show a change a few edges early or late, the kernel fields a little more
    function void widen_status(ref answer_t answer);
      bit [31:0] exact = history[answer.core_edge % HISTORY];
      answer.can0 = ~exact;
      answer.can1 = exact;
      for (int at = answer.first_edge - 5; at <= answer.core_edge + 5; at++) begin
        bit [31:0] near = history[(at + HISTORY) % HISTORY];
        bit [31:0] reach = 32'h1F20;
        if (at >= answer.first_edge - 3 && at <= answer.core_edge + 3)
          reach = 32'h1FFF;
        answer.can0 |= ~near & reach;
        answer.can1 |= near & reach;
      end
    endfunction

    function void kill(string reason);
      if (!dead)
        why = reason;
      dead = 1;
    endfunction

    // Oldest STATUS history that a read still to be judged may look at
    function int oldest_needed(int at);
      int oldest = at - 4;
      if (next_access < board.accesses.size() && board.accesses[next_access].is_read() &&
          board.accesses[next_access].first_edge - 5 < oldest)
        oldest = board.accesses[next_access].first_edge - 5;
      foreach (answers[i])
        if (!answers[i].ready && answers[i].first_edge - 5 < oldest)
          oldest = answers[i].first_edge - 5;
      return oldest;
    endfunction

    // Everything that decides what this reading expects from here on
    function string key(int at);
      string text;
      text = $sformatf("%0d%0d %0d%0d%0d%0d%0d %0d%0d%0d %0d %0d %0d %h %h %h %h %h",
                       strobe_late, in_reset, armed, bank, bank_pending, pending_bank,
                       stop_pending, playing, kmem, mode, bank_edge, stop_edge,
                       start_edge, len[0], len[1], ksel, mark[0], mark[1]);
      text = {text, $sformatf(" %0d %0d %h %h %h %0d %0d %0d %0d", play_len, post_edge, last,
                              older, oldest, active_kernel, kset, kset_before, last_strobe)};
      text = {text, $sformatf(" %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", request_valid,
                              request_kernel, request_set, request_edge, loaded_valid,
                              loaded_kernel, loaded_set, loaded_beat, next_access,
                              branched_access)};
      foreach (answers[i])
        text = {text, $sformatf(" a%0d:%0d:%0d:%0d:%0d:%0d:%h:%h", answers[i].access,
                                answers[i].first_edge, answers[i].core_edge, answers[i].err_ok,
                                answers[i].ready, answers[i].err, answers[i].can0,
                                answers[i].can1)};
      for (int edge_index = oldest_needed(at); edge_index <= at + 1; edge_index++)
        text = {text, $sformatf(" %h", history[(edge_index + HISTORY) % HISTORY])};
      return text;
    endfunction
  endclass

  // Observations, accesses, memories and the readings that still fit them
  class dpd_board;
    string run;
    int terms;
    bit failed;

    dpd_reading readings[$];
    dpd_access accesses[$];
    int step_edge;

    bit [191:0] pattern[2][256];
    int pattern_edge[2][256];
    bit [255:0] kernel_word[2][64];
    int kernel_edge[2][64];
    bit [31:0] staging[8];

    dpd_kernel kernels[$];
    int kernel_index[bit [511:0]];
    bit [8*PHASES-1:0] code_cache[longint];

    bit [8*PHASES-1:0] seen_code[RING];
    bit seen_trig[RING];
    bit [1:0] seen_marker[RING];
    realtime seen_time[RING];
    int seen_edge;
    bit trig_samples[RING];

    int ignore_from[$];
    int ignore_to[$];
    int reset_fall[$];
    int reset_rise[$];

    int window_first;
    int window_last;
    int window_edges;
    int window_rows;
    int checked_edges;
    int checked_rows;
    int most_readings;

    function new(string run);
      dpd_reading early;
      dpd_reading late;
      this.run = run;
      terms = 0;
      failed = 0;
      step_edge = 1;
      seen_edge = 0;
      for (int b = 0; b < 2; b++) begin
        for (int r = 0; r < 256; r++) begin
          pattern[b][r] = 0;
          pattern_edge[b][r] = -NEVER;
        end
        for (int w = 0; w < 64; w++) begin
          kernel_word[b][w] = 0;
          kernel_edge[b][w] = -NEVER;
        end
      end
      for (int w = 0; w < 8; w++)
        staging[w] = 0;
      for (int i = 0; i < RING; i++) begin
        seen_code[i] = 0;
        seen_trig[i] = 0;
        seen_marker[i] = 0;
        seen_time[i] = 0;
        trig_samples[i] = 0;
      end
      window_first = 0;
      window_last = -1;
      window_edges = 0;
      window_rows = 0;
      checked_edges = 0;
      checked_rows = 0;
      most_readings = 0;
      early = new(this, 0);
      late = new(this, 1);
      readings.push_back(early);
      readings.push_back(late);
    endfunction

    function void fail(string what, realtime at = $realtime);
      if (failed)
        return;
      failed = 1;
      $display("%0.3f ns run %s: %s", at, run, what);
      $display("BENCH FAIL");
      $finish;
    endfunction

    function void set_terms(int count);
      bit [511:0] zero = '0;
      dpd_kernel kernel;
      terms = count;
      kernel = new(zero, terms);
      kernels.push_back(kernel);
      kernel_index[zero] = 0;
    endfunction

    // Keep the set that a request reads, since the SRAM word may be rewritten later
    function int snapshot(bit which, int set, int at);
      bit [511:0] bits;
      dpd_kernel kernel;
      if (kernel_edge[which][2*set] >= at || kernel_edge[which][2*set+1] >= at)
        return UNKNOWN_KERNEL;
      bits = {kernel_word[which][2*set+1], kernel_word[which][2*set]};
      if (kernel_index.exists(bits))
        return kernel_index[bits];
      kernel = new(bits, terms);
      kernels.push_back(kernel);
      kernel_index[bits] = kernels.size() - 1;
      return kernels.size() - 1;
    endfunction

    function bit trig_sample(int at);
      return trig_samples[at % RING];
    endfunction

    function bit [8*PHASES-1:0] codes(row_t prev, row_t cur, row_t next);
      longint tag = {prev.bank, prev.row, cur.bank, cur.row, next.bank, next.row, cur.kernel};
      if (!code_cache.exists(tag))
        code_cache[tag] = kernels[cur.kernel].filter(pattern[prev.bank][prev.row],
                                                     pattern[cur.bank][cur.row],
                                                     pattern[next.bank][next.row]);
      return code_cache[tag];
    endfunction

    // Outputs before the power-on reset has acted, and for 15 edges after rst_n falls
    function bit ignored(int at);
      if (at <= 16)
        return 1;
      foreach (ignore_from[i])
        if (at >= ignore_from[i] && at <= ignore_to[i])
          return 1;
      return 0;
    endfunction

    function void note_core_reset_fall(int at);
      reset_fall.push_back(at + 1);
      ignore_from.push_back(at + 1);
      ignore_to.push_back(at + 15);
      foreach (accesses[i])
        if (!accesses[i].answered)
          accesses[i].any_answer = 1;
    endfunction

    function void note_core_reset_rise(int at);
      reset_rise.push_back(at + 1);
    endfunction

    function void note_output(int at, bit [8*PHASES-1:0] code, bit trig, bit [1:0] marker,
                              realtime when);
      seen_code[at % RING] = code;
      seen_trig[at % RING] = trig;
      seen_marker[at % RING] = marker;
      seen_time[at % RING] = when;
      seen_edge = at;
    endfunction

    function void note_trig(int at, bit value);
      trig_samples[at % RING] = value;
    endfunction

    function bit written(row_t r, int at);
      return pattern_edge[r.bank][r.row] < at;
    endfunction

    function void advance();
      while (step_edge + DELAY <= seen_edge && !failed) begin
        step(step_edge);
        step_edge++;
      end
    endfunction

    function void step(int at);
      dpd_reading next[$];
      string reasons[$];

      // resets
      foreach (reset_fall[i])
        if (reset_fall[i] == at)
          foreach (readings[r])
            readings[r].core_reset();
      foreach (reset_rise[i])
        if (reset_rise[i] == at)
          foreach (readings[r])
            readings[r].in_reset = 0;

      // fork each reading on the access it may perform here
      foreach (readings[r]) begin
        dpd_reading reading = readings[r];
        dpd_access a = null;
        if (reading.next_access < accesses.size())
          a = accesses[reading.next_access];
        if (a == null || at < a.first_edge) begin
          reading.step(at, null, 0);
          next.push_back(reading);
          continue;
        end
        if (at > a.last_edge) begin
          reading.kill($sformatf("%s was not performed by core edge %0d", a.name(),
                                 a.last_edge));
          next.push_back(reading);
          continue;
        end

        // a read changes nothing, so judge it once against its whole window
        if (a.is_read()) begin
          if (at == a.last_edge)
            reading.next_access++;
          reading.step(at, at == a.last_edge ? a : null, 0);
          next.push_back(reading);
          continue;
        end

        if (reading.branched_access != reading.next_access && (a.may_refuse || a.may_drop)) begin
          dpd_reading branch;
          reading.branched_access = reading.next_access;
          branch = reading.copy();
          branch.next_access++;
          if (a.may_refuse)
            branch.step(at, a, 1);
          else
            branch.step(at, null, 0);
          next.push_back(branch);
        end
        if (at < a.last_edge) begin
          dpd_reading branch = reading.copy();
          branch.next_access++;
          branch.step(at, a, 0);
          next.push_back(branch);
          reading.step(at, null, 0);
          next.push_back(reading);
        end else begin
          reading.next_access++;
          reading.step(at, a, 0);
          next.push_back(reading);
        end
      end
      readings = next;

      check_outputs(at);
      foreach (readings[r])
        if (!readings[r].dead)
          readings[r].check_answers(at);

      // keep the readings that still fit
      next.delete();
      foreach (readings[r]) begin
        if (readings[r].dead)
          reasons.push_back(readings[r].why);
        else
          next.push_back(readings[r]);
      end
      if (next.size() == 0) begin
        fail(reasons[0], seen_time[(at + LAG) % RING]);
        return;
      end
      readings = next;
      if (readings.size() > 2 || (readings.size() == 2 && at % 16 == 0))
        merge(at);
      if (readings.size() > most_readings)
        most_readings = readings.size();
    endfunction

    function void merge(int at);
      dpd_reading distinct[$];
      bit seen[string];
      foreach (readings[r]) begin
        string text = readings[r].key(at);
        if (!seen.exists(text)) begin
          seen[text] = 1;
          distinct.push_back(readings[r]);
        end
      end
      readings = distinct;
    endfunction

    // Compare the row that left at edge at-1 with the DUT after edge at+LAG
    function void check_outputs(int at);
      int shown = at + LAG;
      int slot = shown % RING;
      bit counted = 0;
      if (ignored(shown))
        return;
      foreach (readings[r]) begin
        dpd_reading reading = readings[r];
        row_t cur = reading.older;
        bit [8*PHASES-1:0] expected;
        bit [1:0] marker = 0;
        bit trig = 0;
        string where;
        if (reading.dead)
          continue;
        if (cur.kind == ROW_PASS) begin
          if (reading.oldest.kind == ROW_NONE || reading.last.kind == ROW_NONE) begin
            reading.kill($sformatf("bench error: row %0d has no neighbour", cur.row));
            continue;
          end
          if (!written(reading.oldest, at) || !written(cur, at) || !written(reading.last, at)) begin
            reading.kill($sformatf("bench error: bank %s rows %0d to %0d played before written",
                                   cur.bank ? "B" : "A", reading.oldest.row, reading.last.row));
            continue;
          end
          if (cur.kernel == UNKNOWN_KERNEL) begin
            reading.kill("bench error: a kernel set played before it was written");
            continue;
          end
          expected = codes(reading.oldest, cur, reading.last);
          trig = cur.trig;
          marker = cur.marker;
          where = $sformatf("bank %s row %0d, kernel %0d", cur.bank ? "B" : "A", cur.row,
                            cur.kernel);
        end else begin
          expected = {PHASES{8'd128}};
          where = cur.kind == ROW_PRE ? "pre-roll" : cur.kind == ROW_POST ? "post-roll" : "no row";
        end
        if (seen_trig[slot] !== trig) begin
          reading.kill($sformatf("trig_out after core edge %0d is %b, expected %b (%s)", shown,
                                 seen_trig[slot], trig, where));
          continue;
        end
        if (seen_marker[slot] !== marker) begin
          reading.kill($sformatf("marker_out after core edge %0d is %b, expected %b (%s)", shown,
                                 seen_marker[slot], marker, where));
          continue;
        end
        if (seen_code[slot] !== expected) begin
          for (int p = 0; p < PHASES; p++)
            if (seen_code[slot][8*p +: 8] !== expected[8*p +: 8]) begin
              reading.kill($sformatf("dac_code phase %0d after core edge %0d is %0d, expected %0d (%s)",
                                     p, shown, seen_code[slot][8*p +: 8], expected[8*p +: 8],
                                     where));
              break;
            end
          continue;
        end

        // count each edge once for the figures
        if (!counted) begin
          counted = 1;
          checked_edges++;
          if (cur.kind == ROW_PASS)
            checked_rows++;
          if (shown >= window_first && shown <= window_last) begin
            window_edges++;
            if (cur.kind == ROW_PASS)
              window_rows++;
          end
        end
      end
    endfunction

    // Check an access that no reading judges
    function void check_fixed(dpd_access a);
      if (a.aborted)
        return;
      if (a.kind == ACCESS_ERR || a.must_err) begin
        if (!a.answer_err)
          fail($sformatf("%s answered okay, expected pslverr", a.name()), a.answer_time);
        else if (a.at_once && a.waits != 0 && !a.lenient)
          fail($sformatf("%s took %0d wait states, expected pslverr with none", a.name(), a.waits),
               a.answer_time);
        return;
      end
      if (a.kind == ACCESS_CORE) begin
        if (a.waits == 0 && !a.lenient && !a.any_answer)
          fail($sformatf("%s answered with no wait state, expected a transfer to the core",
                         a.name()), a.answer_time);
        return;
      end
      if (a.answer_err)
        fail($sformatf("%s answered pslverr, expected okay", a.name()), a.answer_time);
      else if (!a.write && !a.expect_any && a.answer_data !== a.expect_data)
        fail($sformatf("%s returned 0x%08h, expected 0x%08h", a.name(), a.answer_data,
                       a.expect_data), a.answer_time);
      else if (a.waits != 0 && !a.lenient)
        fail($sformatf("%s took %0d wait states, expected none", a.name(), a.waits),
             a.answer_time);
    endfunction

    function void enqueue(dpd_access a);
      a.index = accesses.size();
      accesses.push_back(a);
    endfunction

    // Book the memory write of an accepted commit
    function void commit(dpd_access a);
      if (a.op == OP_PATTERN_COMMIT) begin
        bit which = a.addr >= BASE_PATTERN_B;
        int row = int'(a.addr[12:5]);
        if (pattern_edge[which][row] != -NEVER && pattern[which][row] != a.commit_bits[191:0])
          fail($sformatf("bench error: bank %s row %0d written twice", which ? "B" : "A", row));
        pattern[which][row] = a.commit_bits[191:0];
        pattern_edge[which][row] = a.answer_edge;
      end else if (a.op == OP_KERNEL_COMMIT) begin
        bit which = a.addr >= BASE_KERNEL_1;
        int word = int'(a.addr[10:5]);
        if (kernel_edge[which][word] != -NEVER && kernel_word[which][word] != a.commit_bits)
          fail($sformatf("bench error: K%0d word %0d written twice", which, word));
        kernel_word[which][word] = a.commit_bits;
        kernel_edge[which][word] = a.answer_edge;
      end
    endfunction

    // Every access must be judged once the readings have passed it
    function bit settled();
      foreach (readings[r])
        if (readings[r].next_access < accesses.size() || readings[r].answers.size() != 0)
          return 0;
      return 1;
    endfunction
  endclass

endpackage

// Tile clock gates

// Filled by the gate check of the gate bench, and empty in the design's own bench
package dpd_tb_gate_pkg;

  localparam int TILES = 8;

  string gate_names[$];
  longint gate_edges[$];
  int tile_gate[TILES] = '{default: -1};
  int tiles_checked = 0;
  longint edges_checked = 0;

  function automatic int add_gate(string name);
    gate_names.push_back(name);
    gate_edges.push_back(0);
    return gate_names.size() - 1;
  endfunction

  // Find the one gate inside a scope: -1 for none, -2 for several
  function automatic int find_gate(string scope);
    string prefix = {scope, "."};
    int found = -1;
    foreach (gate_names[i]) begin
      if (gate_names[i].len() > prefix.len() && gate_names[i].substr(0, prefix.len() - 1) == prefix) begin
        if (found >= 0)
          return -2;
        found = i;
      end
    end
    return found;
  endfunction

  // Gated edges of every tile, or an empty list when no tile carries the check
  function automatic void tile_edges(output longint edges[$]);
    edges.delete();
    if (tiles_checked != TILES)
      return;
    foreach (tile_gate[k])
      edges.push_back(gate_edges[tile_gate[k]]);
  endfunction

endpackage
