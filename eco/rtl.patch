diff --git a/rtl/dpd_regs.sv b/rtl/dpd_regs.sv
index eded8ee..e52a2d7 100644
--- a/rtl/dpd_regs.sv
+++ b/rtl/dpd_regs.sv
@@ -26,8 +26,11 @@ module dpd_regs
   input  logic         play_bank,
   input  logic         bank_pending,
   input  logic         stop_pending,
+  input  logic         burst_stop,
   input  logic [7:0]   length_a,
   input  logic [7:0]   length_b,
+  input  logic [15:0]  passes,
+  input  logic [15:0]  played,
   input  logic         kernel_pending,
   input  logic         kernel_memory,
   input  logic [4:0]   kernel_select,
@@ -41,11 +44,13 @@ module dpd_regs
   output logic         disarm,
   output logic         bank_write,
   output logic [1:0]   length_write,
+  output logic         passes_write,
   output logic         select_write,
   output logic         memory_write,
   output logic [1:0]   mark_write,
   output logic [7:0]   write_value,
   output logic         marker_enable_value,
+  output logic [15:0]  passes_value,
   output logic [1:0]   pattern_write,
   output logic [7:0]   pattern_row,
   output logic [191:0] pattern_data,
@@ -54,7 +59,7 @@ module dpd_regs
   output logic [255:0] kernel_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4450_0100 | 32'(TERMS);
+  localparam logic [31:0] ID_VALUE = 32'h4450_0200 | 32'(TERMS);
 
   // Register word indices
   localparam logic [3:0] INDEX_ID = 4'd0;
@@ -67,6 +72,8 @@ module dpd_regs
   localparam logic [3:0] INDEX_KMEM = 4'd7;
   localparam logic [3:0] INDEX_MARK0 = 4'd8;
   localparam logic [3:0] INDEX_MARK1 = 4'd9;
+  localparam logic [3:0] INDEX_PASSES = 4'd10;
+  localparam logic [3:0] INDEX_PLAYED = 4'd11;
 
   // Commit words of the memory windows
   localparam logic [2:0] PATTERN_COMMIT = 3'd5;
@@ -148,11 +155,11 @@ module dpd_regs
         INDEX_CTRL: begin
           core_access = apb_pwrite;
         end
-        INDEX_STATUS: begin
+        INDEX_STATUS, INDEX_PLAYED: begin
           local_error = apb_pwrite;
           core_access = !apb_pwrite;
         end
-        INDEX_BANK, INDEX_LEN_A, INDEX_LEN_B, INDEX_KSEL, INDEX_KMEM, INDEX_MARK0, INDEX_MARK1: begin
+        INDEX_BANK, INDEX_LEN_A, INDEX_LEN_B, INDEX_KSEL, INDEX_KMEM, INDEX_MARK0, INDEX_MARK1, INDEX_PASSES: begin
           core_access = 1'b1;
         end
         default: begin
@@ -290,8 +297,10 @@ module dpd_regs
                  || (command[0] && (playing || armed || kernel_pending))
                  || (command[2] && (playing || kernel_pending));
         end
+        // Refuse a BANK write also at the edge at which a burst raises stop_pending, because with one row per pass
+        // no boundary follows that edge for the change to apply at.
         INDEX_BANK: begin
-          refused = armed || bank_pending || stop_pending;
+          refused = armed || bank_pending || stop_pending || burst_stop;
         end
         INDEX_LEN_A: begin
           refused = bank_in_use[0];
@@ -305,7 +314,7 @@ module dpd_regs
         INDEX_KMEM: begin
           refused = kernel_pending;
         end
-        INDEX_MARK0, INDEX_MARK1: begin
+        INDEX_MARK0, INDEX_MARK1, INDEX_PASSES: begin
           refused = 1'b0;
         end
         default: begin
@@ -322,6 +331,8 @@ module dpd_regs
         INDEX_KMEM: read_value = {31'd0, kernel_memory};
         INDEX_MARK0: read_value = mark_0;
         INDEX_MARK1: read_value = mark_1;
+        INDEX_PASSES: read_value = {16'd0, passes};
+        INDEX_PLAYED: read_value = {16'd0, played};
         default: refused = 1'b1;
       endcase
     end else if (request_write && request_pattern != '0) begin
@@ -341,6 +352,7 @@ module dpd_regs
     disarm = 1'b0;
     bank_write = 1'b0;
     length_write = '0;
+    passes_write = 1'b0;
     select_write = 1'b0;
     memory_write = 1'b0;
     mark_write = '0;
@@ -355,6 +367,7 @@ module dpd_regs
         bank_write = request_index == INDEX_BANK;
         length_write[0] = request_index == INDEX_LEN_A;
         length_write[1] = request_index == INDEX_LEN_B;
+        passes_write = request_index == INDEX_PASSES;
         select_write = request_index == INDEX_KSEL;
         memory_write = request_index == INDEX_KMEM;
         mark_write[0] = request_index == INDEX_MARK0;
@@ -382,6 +395,7 @@ module dpd_regs
 
   assign write_value = request_data[7:0];
   assign marker_enable_value = request_data[31];
+  assign passes_value = request_data[15:0];
   assign pattern_row = request_address[12:5];
   assign kernel_word = request_address[10:5];
   assign pattern_data = {request_data, staging[4:0]};
diff --git a/rtl/dpd_seq.sv b/rtl/dpd_seq.sv
index df66aa1..d31d235 100644
--- a/rtl/dpd_seq.sv
+++ b/rtl/dpd_seq.sv
@@ -12,13 +12,18 @@ module dpd_seq
   input  logic                                 bank_value,
   input  logic [1:0]                           length_write,
   input  logic [7:0]                           length_value,
+  input  logic                                 passes_write,
+  input  logic [15:0]                          passes_value,
   input  logic                                 kernel_pending,
   output logic                                 playing,
   output logic                                 play_bank,
   output logic                                 bank_pending,
   output logic                                 stop_pending,
+  output logic                                 burst_stop,
   output logic [7:0]                           length_a,
   output logic [7:0]                           length_b,
+  output logic [15:0]                          passes,
+  output logic [15:0]                          played,
   output logic                                 busy,
   output logic                                 issue_real,
   output logic [7:0]                           next_row,
@@ -40,6 +45,7 @@ module dpd_seq
   logic stop_ready;
   logic change_ready;
   logic [7:0] play_length;
+  logic [15:0] burst_length;
 
   logic issue;
   logic next_real;
@@ -48,6 +54,9 @@ module dpd_seq
   logic pass_end;
   logic change_now;
   logic post_left;
+  logic first_row;
+  logic last_row;
+  logic last_pass;
 
   logic [7:0] row_address;
   logic row_valid;
@@ -102,6 +111,16 @@ module dpd_seq
 
   assign issue_real = issue && next_real;
 
+  // Flag the first and last row of a pass as they issue
+  // At a bank change, row 0 is also the last row when the new bank is one row long.
+  assign first_row = issue_real && next_row == 8'd0;
+  assign last_row = issue_real && (change_now ? (play_bank ? length_a : length_b) == 8'd0 : next_row == play_length);
+
+  // Find the burst's last pass
+  // The 17-bit sum never matches a burst length of 0, so such a start plays until stopped.
+  assign last_pass = {1'b0, played} + 17'd1 == {1'b0, burst_length};
+  assign burst_stop = first_row && last_pass;
+
   // Play state
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -115,6 +134,9 @@ module dpd_seq
       play_length <= '0;
       length_a <= '0;
       length_b <= '0;
+      passes <= '0;
+      burst_length <= '0;
+      played <= '0;
     end else begin
       // Start
       // Keep playing set until the SRAM has sampled the post-roll address, which keeps its bank in use for that read.
@@ -144,20 +166,35 @@ module dpd_seq
       change_ready <= bank_pending && !change_now && !post_left;
 
       // Take a stop
+      // A burst raises stop_pending as row 0 of its last pass leaves, which refuses BANK writes from then on. It also
+      // sets stop_ready as the last row leaves, because with one row per pass the pending flag would be one edge late.
       if (stop && playing && !stop_pending) begin
         stop_pending <= 1'b1;
+      end else if (burst_stop) begin
+        stop_pending <= 1'b1;
       end else if (post_left) begin
         stop_pending <= 1'b0;
       end
-      stop_ready <= stop_pending && !post_left;
+      stop_ready <= (stop_pending && !post_left) || (last_row && last_pass);
 
-      // Length registers
+      // Take the burst length and count the passes
+      if (start_stage[0]) begin
+        burst_length <= passes;
+        played <= '0;
+      end else if (last_row && played != 16'hFFFF) begin
+        played <= played + 16'd1;
+      end
+
+      // Length and burst registers
       if (length_write[0]) begin
         length_a <= length_value;
       end
       if (length_write[1]) begin
         length_b <= length_value;
       end
+      if (passes_write) begin
+        passes <= passes_value;
+      end
     end
   end
 
diff --git a/rtl/dpd_top.sv b/rtl/dpd_top.sv
index 069d58d..4c54a4c 100644
--- a/rtl/dpd_top.sv
+++ b/rtl/dpd_top.sv
@@ -48,11 +48,13 @@ module dpd_top
   logic disarm;
   logic bank_write;
   logic [1:0] length_write;
+  logic passes_write;
   logic select_write;
   logic memory_write;
   logic [1:0] mark_write;
   logic [7:0] write_value;
   logic marker_enable_value;
+  logic [15:0] passes_value;
   logic [1:0] pattern_write;
   logic [7:0] pattern_row;
   logic [ROW_BITS-1:0] pattern_data;
@@ -66,8 +68,11 @@ module dpd_top
   logic play_bank;
   logic bank_pending;
   logic stop_pending;
+  logic burst_stop;
   logic [7:0] length_a;
   logic [7:0] length_b;
+  logic [15:0] passes;
+  logic [15:0] played;
   logic [31:0] mark_0;
   logic [31:0] mark_1;
   logic sequencer_busy;
@@ -155,8 +160,11 @@ module dpd_top
     .play_bank           (play_bank),
     .bank_pending        (bank_pending),
     .stop_pending        (stop_pending),
+    .burst_stop          (burst_stop),
     .length_a            (length_a),
     .length_b            (length_b),
+    .passes              (passes),
+    .played              (played),
     .kernel_pending      (kernel_pending),
     .kernel_memory       (kernel_memory),
     .kernel_select       (kernel_select),
@@ -170,11 +178,13 @@ module dpd_top
     .disarm              (disarm),
     .bank_write          (bank_write),
     .length_write        (length_write),
+    .passes_write        (passes_write),
     .select_write        (select_write),
     .memory_write        (memory_write),
     .mark_write          (mark_write),
     .write_value         (write_value),
     .marker_enable_value (marker_enable_value),
+    .passes_value        (passes_value),
     .pattern_write       (pattern_write),
     .pattern_row         (pattern_row),
     .pattern_data        (pattern_data),
@@ -226,13 +236,18 @@ module dpd_top
     .bank_value       (write_value[0]),
     .length_write     (length_write),
     .length_value     (write_value),
+    .passes_write     (passes_write),
+    .passes_value     (passes_value),
     .kernel_pending   (kernel_pending),
     .playing          (playing),
     .play_bank        (play_bank),
     .bank_pending     (bank_pending),
     .stop_pending     (stop_pending),
+    .burst_stop       (burst_stop),
     .length_a         (length_a),
     .length_b         (length_b),
+    .passes           (passes),
+    .played           (played),
     .busy             (sequencer_busy),
     .issue_real       (issue_real),
     .next_row         (next_row),
