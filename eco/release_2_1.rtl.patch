diff -ru a/rtl/fre_rect_queue.sv b/rtl/fre_rect_queue.sv
--- a/rtl/fre_rect_queue.sv
+++ b/rtl/fre_rect_queue.sv
@@ -24,7 +24,8 @@
   output logic [8:0]          bank1_addr,
   output logic [63:0]         bank1_din,
   input  logic [63:0]         bank1_dout,
-  output logic                idle
+  output logic                idle,
+  output logic                queue_full
 );
 
   localparam int COUNT_W = $clog2(TOP_QUEUE_DEPTH);
@@ -53,7 +54,6 @@
 
   // ACCESS CHOICE
   logic               queue_empty;
-  logic               queue_full;
   logic [COUNT_W-1:0] write_count;
   logic [COUNT_W-1:0] read_count;
   logic [1:0]         staged_count;
diff -ru a/rtl/fre_tap.sv b/rtl/fre_tap.sv
--- a/rtl/fre_tap.sv
+++ b/rtl/fre_tap.sv
@@ -16,7 +16,7 @@
 
   import fre_pkg::*;
 
-  localparam logic [31:0] IDCODE = 32'h1F4E_0001;
+  localparam logic [31:0] IDCODE = 32'h2F4E_1001;
 
   // STATES
   typedef enum logic [3:0] {
diff -ru a/rtl/fre_top_datapath.sv b/rtl/fre_top_datapath.sv
--- a/rtl/fre_top_datapath.sv
+++ b/rtl/fre_top_datapath.sv
@@ -25,6 +25,7 @@
   output logic [STREAM_W-1:0]              m_axis_tdata,
   input  logic                             m_axis_tready,
   output logic                             top_idle,
+  output logic                             queue_full,
   output logic                             stat_word_sent,
   output logic                             stat_stall
 );
@@ -105,7 +106,8 @@
     .bank1_addr (bank1_addr),
     .bank1_din  (bank1_din),
     .bank1_dout (bank1_dout),
-    .idle       (queue_idle)
+    .idle       (queue_idle),
+    .queue_full (queue_full)
   );
 
   // STREAM OUTPUT
diff -ru a/rtl/fre_top_regs.sv b/rtl/fre_top_regs.sv
--- a/rtl/fre_top_regs.sv
+++ b/rtl/fre_top_regs.sv
@@ -11,6 +11,7 @@
   input  logic       rst_n,
   input  logic       ring_reset_clk,
   input  logic       idle,
+  input  logic       queue_full,
   input  logic       stat_word_sent,
   input  logic       stat_stall
 );
@@ -24,8 +25,8 @@
   localparam logic [7:0] ADDR_STALLS      = 8'h12;
   localparam logic [15:0] NODE_ID         = 16'hF701;
 
-  // Status snapshot: idle and two counters.
-  localparam int SNAP_W = 1 + 2 * 16;
+  // Status snapshot: queue_full_seen, idle and two counters.
+  localparam int SNAP_W = 2 + 2 * 16;
 
   // RING NODE
   logic        reg_write;
@@ -85,6 +86,17 @@
     .value (stalls)
   );
 
+  // QUEUE FULL FLAG
+  logic queue_full_seen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      queue_full_seen <= 1'b0;
+    end else if (queue_full) begin
+      queue_full_seen <= 1'b1;
+    end
+  end
+
   // STATUS SNAPSHOT, CLK HALF
   logic              snap_req;
   logic              snap_ack;
@@ -105,7 +117,7 @@
   // Not reset, so that an assertion of rst_n never changes it under a ring capture.
   always_ff @(posedge clk) begin
     if (snap_take) begin
-      snap_hold <= {idle, stalls, words};
+      snap_hold <= {queue_full_seen, idle, stalls, words};
     end
   end
 
@@ -144,7 +156,7 @@
       ADDR_ID:          reg_rdata = NODE_ID;
       ADDR_SCRATCH:     reg_rdata = scratch;
       ADDR_BAD_PACKETS: reg_rdata = bad_packets;
-      ADDR_STATUS:      reg_rdata = {14'h0000, snap_copy[32], snap_valid};
+      ADDR_STATUS:      reg_rdata = {13'h0000, snap_copy[33], snap_copy[32], snap_valid};
       ADDR_WORDS:       reg_rdata = snap_copy[15:0];
       ADDR_STALLS:      reg_rdata = snap_copy[31:16];
       default:          reg_rdata = 16'h0000;
diff -ru a/rtl/swingle_fre.sv b/rtl/swingle_fre.sv
--- a/rtl/swingle_fre.sv
+++ b/rtl/swingle_fre.sv
@@ -207,6 +207,7 @@
   // DATAPATH
   logic        bank_hold;
   logic        top_idle;
+  logic        queue_full;
   logic        stat_word_sent;
   logic        stat_stall;
   logic        bank0_men;
@@ -260,6 +261,7 @@
     .m_axis_tdata   (m_axis_tdata),
     .m_axis_tready  (m_axis_tready),
     .top_idle       (top_idle),
+    .queue_full     (queue_full),
     .stat_word_sent (stat_word_sent),
     .stat_stall     (stat_stall)
   );
@@ -310,6 +312,7 @@
     .rst_n          (rst_clk_n),
     .ring_reset_clk (ring_reset_clk),
     .idle           (top_idle),
+    .queue_full     (queue_full),
     .stat_word_sent (stat_word_sent),
     .stat_stall     (stat_stall)
   );
