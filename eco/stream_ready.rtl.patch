diff -ru a/rtl/fre_axis_out.sv b/rtl/fre_axis_out.sv
--- a/rtl/fre_axis_out.sv
+++ b/rtl/fre_axis_out.sv
@@ -1,4 +1,4 @@
-// AXI4-Stream output register with the stream counter events.
+// AXI4-Stream output stage with a registered ready, and the stream counter events.
 module fre_axis_out
   import fre_pkg::*;
 (
@@ -8,20 +8,33 @@
   input  logic                in_valid,
   input  logic [STREAM_W-1:0] in_data,
   output logic                in_ready,
-  output logic                m_axis_tvalid,
-  output logic [STREAM_W-1:0] m_axis_tdata,
-  input  logic                m_axis_tready,
+  output logic                out_tvalid,
+  output logic [STREAM_W-1:0] out_tdata,
+  input  logic                out_tready,
   output logic                stat_word_sent,
   output logic                stat_stall
 );
 
-  logic load;
-  logic data_gclk;
+  // The next entry keeps the register names of the plain output register that it replaces.
+  logic                m_axis_tvalid;
+  logic [STREAM_W-1:0] m_axis_tdata;
+  logic                shown_valid;
+  logic [STREAM_W-1:0] shown_data;
+  logic                ready_seen;
+  logic                show_next;
+  logic                load;
+  logic                data_gclk;
+
+  // The port's ready lands on ready_seen alone, so the stage learns one cycle late that the word it showed was
+  // taken. The shown entry repeats that word until then.
+  assign show_next  = ready_seen || !shown_valid;
+  assign out_tvalid = show_next ? m_axis_tvalid : 1'b1;
+  assign out_tdata  = show_next ? m_axis_tdata : shown_data;
 
-  assign in_ready = !m_axis_tvalid || m_axis_tready;
+  assign in_ready = !m_axis_tvalid || show_next;
   assign load     = in_valid && in_ready;
 
-  // OUTPUT REGISTER
+  // NEXT ENTRY
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       m_axis_tvalid <= 1'b0;
@@ -41,15 +54,30 @@
     m_axis_tdata <= in_data;
   end
 
+  // SHOWN ENTRY AND SAMPLED READY
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      shown_valid <= 1'b0;
+      ready_seen  <= 1'b0;
+    end else begin
+      shown_valid <= out_tvalid;
+      ready_seen  <= out_tready;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    shown_data <= out_tdata;
+  end
+
   // COUNTER EVENTS
-  // Registered, so the late m_axis_tready reaches no counter logic in the same cycle.
+  // From the sampled ready, one cycle after the events at the port.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stat_word_sent <= 1'b0;
       stat_stall     <= 1'b0;
     end else begin
-      stat_word_sent <= m_axis_tvalid && m_axis_tready;
-      stat_stall     <= m_axis_tvalid && !m_axis_tready;
+      stat_word_sent <= shown_valid && ready_seen;
+      stat_stall     <= shown_valid && !ready_seen;
     end
   end
 
diff -ru a/rtl/fre_top_datapath.sv b/rtl/fre_top_datapath.sv
--- a/rtl/fre_top_datapath.sv
+++ b/rtl/fre_top_datapath.sv
@@ -116,9 +116,9 @@
     .in_valid       (queue_out_valid),
     .in_data        (queue_out_data),
     .in_ready       (queue_out_ready),
-    .m_axis_tvalid  (m_axis_tvalid),
-    .m_axis_tdata   (m_axis_tdata),
-    .m_axis_tready  (m_axis_tready),
+    .out_tvalid     (m_axis_tvalid),
+    .out_tdata      (m_axis_tdata),
+    .out_tready     (m_axis_tready),
     .stat_word_sent (stat_word_sent),
     .stat_stall     (stat_stall)
   );
