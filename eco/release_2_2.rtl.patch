diff -ru a/rtl/fre_bist_ctrl.sv b/rtl/fre_bist_ctrl.sv
--- a/rtl/fre_bist_ctrl.sv
+++ b/rtl/fre_bist_ctrl.sv
@@ -70,11 +70,23 @@
   logic        check_value;
   logic [8:0]  check_addr;
 
+  // The sequencer's clock runs while it is busy or started, and in reset. Idle and not started, every register of
+  // it holds: the pipeline to the compare has settled by then, since busy stays high until its last stage has
+  // loaded.
+  logic march_clk;
+
+  fre_clock_gate u_march_gate (
+    .clk     (clk),
+    .en      (march_start || march_busy || !rst_n),
+    .test_en (test_en),
+    .gclk    (march_clk)
+  );
+
   fre_march #(
     .ADDR_W (9),
     .DATA_W (64)
   ) u_march (
-    .clk         (clk),
+    .clk         (march_clk),
     .rst_n       (rst_n),
     .start       (march_start),
     .busy        (march_busy),
@@ -171,11 +183,31 @@
   assign march_start   = (state == DRAIN) && !trst_clear && results_in;
   assign clear_results = (state == IDLE) && start_seen && !trst_clear && !start_ack && (channel_ack == '0);
 
+  // The drain count and the channel results change only in DRAIN and as a request is taken; their clock also runs
+  // in reset.
+  logic drain_clk;
+
+  fre_clock_gate u_drain_gate (
+    .clk     (clk),
+    .en      ((state == DRAIN) || clear_results || !rst_n),
+    .test_en (test_en),
+    .gclk    (drain_clk)
+  );
+
+  always_ff @(posedge drain_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drain_count <= 16'h0000;
+    end else if (clear_results) begin
+      drain_count <= 16'h0000;
+    end else if (state == DRAIN) begin
+      drain_count <= drain_count + 16'd1;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state         <= SETTLE;
       settle_count  <= 2'd0;
-      drain_count   <= 16'h0000;
       quiet         <= 1'b0;
       done          <= 1'b0;
       refused       <= 1'b0;
@@ -206,13 +238,11 @@
             refused       <= 1'b0;
             aborted       <= 1'b0;
             quiet         <= 1'b0;
-            drain_count   <= 16'h0000;
             chan_bist_req <= '1;
             state         <= DRAIN;
           end
         end
         DRAIN: begin
-          drain_count <= drain_count + 16'd1;
           if (trst_clear) begin
             chan_bist_req <= '0;
             state         <= IDLE;
@@ -257,7 +287,7 @@
   logic [RESULT_W:0] channel_bits [CHANNELS];
 
   for (genvar n = 0; n < CHANNELS; n++) begin : g_channel
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge drain_clk or negedge rst_n) begin
       if (!rst_n) begin
         channel_bits[n] <= '0;
       end else if (clear_results) begin
diff -ru a/rtl/fre_bist_engine.sv b/rtl/fre_bist_engine.sv
--- a/rtl/fre_bist_engine.sv
+++ b/rtl/fre_bist_engine.sv
@@ -2,6 +2,7 @@
 module fre_bist_engine (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_en,
   input  logic        bist_req,
   output logic        bist_ack,
   output logic        bist_result,
@@ -70,11 +71,23 @@
   logic [7:0]  check_addr;
   logic        pass_b;
 
+  // The sequencer's clock runs while it is busy or started, and in reset. Idle and not started, every register of
+  // it holds: the pipeline to the compare has settled by then, since busy stays high until its last stage has
+  // loaded.
+  logic march_clk;
+
+  fre_clock_gate u_march_gate (
+    .clk     (clk),
+    .en      (march_start || march_busy || !rst_n),
+    .test_en (test_en),
+    .gclk    (march_clk)
+  );
+
   fre_march #(
     .ADDR_W (8),
     .DATA_W (48)
   ) u_march (
-    .clk         (clk),
+    .clk         (march_clk),
     .rst_n       (rst_n),
     .start       (march_start),
     .busy        (march_busy),
@@ -119,7 +132,7 @@
   assign qb_bist_din  = march_din[31:0];
 
   // COMPARE
-  // Without a scan enable here the capture registers cannot be clock gated, so they load every cycle.
+  // The capture registers load only when read data arrive.
   logic       clear_checks;
   logic       la_fail;
   logic [7:0] la_fail_addr;
@@ -133,11 +146,11 @@
   fre_ctrl_check #(
     .ADDR_W (8),
     .DATA_W (48),
-    .GATED  (1'b0)
+    .GATED  (1'b1)
   ) u_check_la (
     .clk         (clk),
     .rst_n       (rst_n),
-    .test_en     (1'b0),
+    .test_en     (test_en),
     .clear       (clear_checks),
     .capture     (capture),
     .check       (check && !pass_b),
@@ -151,11 +164,11 @@
   fre_ctrl_check #(
     .ADDR_W (8),
     .DATA_W (48),
-    .GATED  (1'b0)
+    .GATED  (1'b1)
   ) u_check_lb (
     .clk         (clk),
     .rst_n       (rst_n),
-    .test_en     (1'b0),
+    .test_en     (test_en),
     .clear       (clear_checks),
     .capture     (capture),
     .check       (check && !pass_b),
@@ -169,11 +182,11 @@
   fre_ctrl_check #(
     .ADDR_W (8),
     .DATA_W (32),
-    .GATED  (1'b0)
+    .GATED  (1'b1)
   ) u_check_qa (
     .clk         (clk),
     .rst_n       (rst_n),
-    .test_en     (1'b0),
+    .test_en     (test_en),
     .clear       (clear_checks),
     .capture     (capture),
     .check       (check && !pass_b),
@@ -187,11 +200,11 @@
   fre_ctrl_check #(
     .ADDR_W (8),
     .DATA_W (32),
-    .GATED  (1'b0)
+    .GATED  (1'b1)
   ) u_check_qb (
     .clk         (clk),
     .rst_n       (rst_n),
-    .test_en     (1'b0),
+    .test_en     (test_en),
     .clear       (clear_checks),
     .capture     (capture),
     .check       (check && pass_b),
diff -ru a/rtl/fre_channel.sv b/rtl/fre_channel.sv
--- a/rtl/fre_channel.sv
+++ b/rtl/fre_channel.sv
@@ -215,6 +215,7 @@
   fre_bist_engine u_bist (
     .clk          (clk),
     .rst_n        (rst_clk_n),
+    .test_en      (scan_en),
     .bist_req     (bist_req),
     .bist_ack     (bist_ack),
     .bist_result  (bist_result),
@@ -335,7 +336,8 @@
     .stat_rect_closed (stat_rect_closed),
     .stat_full_row    (stat_full_row),
     .stat_flush_done  (stat_flush_done),
-    .idle             (front_idle & back_idle)
+    .idle             (front_idle & back_idle),
+    .test_en          (scan_en)
   );
 
   // SCAN
diff -ru a/rtl/fre_channel_regs.sv b/rtl/fre_channel_regs.sv
--- a/rtl/fre_channel_regs.sv
+++ b/rtl/fre_channel_regs.sv
@@ -19,7 +19,8 @@
   input  logic       stat_rect_closed,
   input  logic       stat_full_row,
   input  logic       stat_flush_done,
-  input  logic       idle
+  input  logic       idle,
+  input  logic       test_en
 );
 
   // ADDRESSES
@@ -182,47 +183,82 @@
   logic [15:0] rects;
   logic [15:0] lane_stalls;
 
+  // Each counter's clock runs only in the cycles of its event or a clear, and in reset, so that the reset finds
+  // clock edges as the registers of free clocks do.
+  logic        dropped_words_clk;
+  logic        full_rows_clk;
+  logic        rects_clk;
+  logic        lane_stalls_clk;
+
   assign flush_taken    = ctrl_take && ctrl_payload[CMD_FLUSH];
   assign clear_counters = ctrl_take && ctrl_payload[CMD_CLEAR];
 
+  fre_clock_gate u_dropped_words_gate (
+    .clk     (clk),
+    .en      (clear_counters || stat_dropped || !rst_n),
+    .test_en (test_en),
+    .gclk    (dropped_words_clk)
+  );
+
   fre_ctrl_counter #(
     .WIDTH    (16),
     .SATURATE (1'b1)
   ) u_dropped_words (
-    .clk   (clk),
+    .clk   (dropped_words_clk),
     .rst_n (rst_n),
     .clear (clear_counters),
     .count (stat_dropped),
     .value (dropped_words)
   );
 
+  fre_clock_gate u_full_rows_gate (
+    .clk     (clk),
+    .en      (clear_counters || stat_full_row || !rst_n),
+    .test_en (test_en),
+    .gclk    (full_rows_clk)
+  );
+
   fre_ctrl_counter #(
     .WIDTH    (16),
     .SATURATE (1'b1)
   ) u_full_rows (
-    .clk   (clk),
+    .clk   (full_rows_clk),
     .rst_n (rst_n),
     .clear (clear_counters),
     .count (stat_full_row),
     .value (full_rows)
   );
 
+  fre_clock_gate u_rects_gate (
+    .clk     (clk),
+    .en      (clear_counters || stat_rect_closed || !rst_n),
+    .test_en (test_en),
+    .gclk    (rects_clk)
+  );
+
   fre_ctrl_counter #(
     .WIDTH    (16),
     .SATURATE (1'b0)
   ) u_rects (
-    .clk   (clk),
+    .clk   (rects_clk),
     .rst_n (rst_n),
     .clear (clear_counters),
     .count (stat_rect_closed),
     .value (rects)
   );
 
+  fre_clock_gate u_lane_stalls_gate (
+    .clk     (clk),
+    .en      (clear_counters || stat_lane_stall || !rst_n),
+    .test_en (test_en),
+    .gclk    (lane_stalls_clk)
+  );
+
   fre_ctrl_counter #(
     .WIDTH    (16),
     .SATURATE (1'b1)
   ) u_lane_stalls (
-    .clk   (clk),
+    .clk   (lane_stalls_clk),
     .rst_n (rst_n),
     .clear (clear_counters),
     .count (stat_lane_stall),
@@ -300,7 +336,16 @@
   );
 
   // Not reset, so that an assertion of rst_n never changes it under a ring capture.
-  always_ff @(posedge clk) begin
+  logic snap_hold_clk;
+
+  fre_clock_gate u_snap_hold_gate (
+    .clk     (clk),
+    .en      (snap_take),
+    .test_en (test_en),
+    .gclk    (snap_hold_clk)
+  );
+
+  always_ff @(posedge snap_hold_clk) begin
     if (snap_take) begin
       snap_hold <= {idle, list_full, flush_done, lane_stalls, rects, full_rows, dropped_words};
     end
@@ -322,16 +367,32 @@
     .done  (snap_done)
   );
 
+  logic snap_copy_clk;
+
+  fre_clock_gate u_snap_copy_gate (
+    .clk     (ring_clk),
+    .en      (clk_reset_ring || snap_done || !ring_rst_n),
+    .test_en (test_en),
+    .gclk    (snap_copy_clk)
+  );
+
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       snap_valid <= 1'b0;
-      snap_copy  <= '0;
     end else if (clk_reset_ring) begin
       snap_valid <= 1'b0;
-      snap_copy  <= '0;
     end else if (snap_done) begin
       snap_valid <= 1'b1;
-      snap_copy  <= snap_hold;
+    end
+  end
+
+  always_ff @(posedge snap_copy_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      snap_copy <= '0;
+    end else if (clk_reset_ring) begin
+      snap_copy <= '0;
+    end else if (snap_done) begin
+      snap_copy <= snap_hold;
     end
   end
 
diff -ru a/rtl/fre_ctrl_check.sv b/rtl/fre_ctrl_check.sv
--- a/rtl/fre_ctrl_check.sv
+++ b/rtl/fre_ctrl_check.sv
@@ -41,7 +41,17 @@
 
   assign mismatch = |(data ^ {DATA_W{check_value}});
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The result registers change only on a clear or a compare; their clock also runs in reset.
+  logic result_clk;
+
+  fre_clock_gate u_result_gate (
+    .clk     (clk),
+    .en      (clear || check || !rst_n),
+    .test_en (test_en),
+    .gclk    (result_clk)
+  );
+
+  always_ff @(posedge result_clk or negedge rst_n) begin
     if (!rst_n) begin
       fail      <= 1'b0;
       fail_addr <= '0;
diff -ru a/rtl/fre_tap.sv b/rtl/fre_tap.sv
--- a/rtl/fre_tap.sv
+++ b/rtl/fre_tap.sv
@@ -16,7 +16,7 @@
 
   import fre_pkg::*;
 
-  localparam logic [31:0] IDCODE = 32'h2F4E_1001;
+  localparam logic [31:0] IDCODE = 32'h3F4E_1001;
 
   // STATES
   typedef enum logic [3:0] {
diff -ru a/rtl/fre_top_regs.sv b/rtl/fre_top_regs.sv
--- a/rtl/fre_top_regs.sv
+++ b/rtl/fre_top_regs.sv
@@ -13,7 +13,8 @@
   input  logic       idle,
   input  logic       queue_full,
   input  logic       stat_word_sent,
-  input  logic       stat_stall
+  input  logic       stat_stall,
+  input  logic       test_en
 );
 
   // ADDRESSES
@@ -61,14 +62,32 @@
   end
 
   // COUNTERS
+  // Each counter's clock runs only in the cycles of its event, and in reset, so that the reset finds clock edges
+  // as the registers of free clocks do.
   logic [15:0] words;
   logic [15:0] stalls;
+  logic        words_clk;
+  logic        stalls_clk;
+
+  fre_clock_gate u_words_gate (
+    .clk     (clk),
+    .en      (stat_word_sent || !rst_n),
+    .test_en (test_en),
+    .gclk    (words_clk)
+  );
+
+  fre_clock_gate u_stalls_gate (
+    .clk     (clk),
+    .en      (stat_stall || !rst_n),
+    .test_en (test_en),
+    .gclk    (stalls_clk)
+  );
 
   fre_ctrl_counter #(
     .WIDTH    (16),
     .SATURATE (1'b0)
   ) u_words (
-    .clk   (clk),
+    .clk   (words_clk),
     .rst_n (rst_n),
     .clear (1'b0),
     .count (stat_word_sent),
@@ -79,7 +98,7 @@
     .WIDTH    (16),
     .SATURATE (1'b1)
   ) u_stalls (
-    .clk   (clk),
+    .clk   (stalls_clk),
     .rst_n (rst_n),
     .clear (1'b0),
     .count (stat_stall),
@@ -115,7 +134,16 @@
   );
 
   // Not reset, so that an assertion of rst_n never changes it under a ring capture.
-  always_ff @(posedge clk) begin
+  logic snap_hold_clk;
+
+  fre_clock_gate u_snap_hold_gate (
+    .clk     (clk),
+    .en      (snap_take),
+    .test_en (test_en),
+    .gclk    (snap_hold_clk)
+  );
+
+  always_ff @(posedge snap_hold_clk) begin
     if (snap_take) begin
       snap_hold <= {queue_full_seen, idle, stalls, words};
     end
@@ -137,16 +165,32 @@
     .done  (snap_done)
   );
 
+  logic snap_copy_clk;
+
+  fre_clock_gate u_snap_copy_gate (
+    .clk     (ring_clk),
+    .en      (clk_reset_ring || snap_done || !ring_rst_n),
+    .test_en (test_en),
+    .gclk    (snap_copy_clk)
+  );
+
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       snap_valid <= 1'b0;
-      snap_copy  <= '0;
     end else if (clk_reset_ring) begin
       snap_valid <= 1'b0;
-      snap_copy  <= '0;
     end else if (snap_done) begin
       snap_valid <= 1'b1;
-      snap_copy  <= snap_hold;
+    end
+  end
+
+  always_ff @(posedge snap_copy_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      snap_copy <= '0;
+    end else if (clk_reset_ring) begin
+      snap_copy <= '0;
+    end else if (snap_done) begin
+      snap_copy <= snap_hold;
     end
   end
 
diff -ru a/rtl/swingle_fre.sv b/rtl/swingle_fre.sv
--- a/rtl/swingle_fre.sv
+++ b/rtl/swingle_fre.sv
@@ -314,7 +314,8 @@
     .idle           (top_idle),
     .queue_full     (queue_full),
     .stat_word_sent (stat_word_sent),
-    .stat_stall     (stat_stall)
+    .stat_stall     (stat_stall),
+    .test_en        (scan_en)
   );
 
   // TAP
