diff -ru a/rtl/fre_bist_ctrl.sv b/rtl/fre_bist_ctrl.sv
--- a/rtl/fre_bist_ctrl.sv
+++ b/rtl/fre_bist_ctrl.sv
@@ -51,7 +51,7 @@
 
   fre_sync u_start_req (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (start_req),
     .q     (start_seen)
   );
@@ -171,17 +171,21 @@
   logic [1:0]          settle_count;
   logic [15:0]         drain_count;
   logic                quiet;           // trst_n seen during the bank test, no answer
-  logic                done;
-  logic                refused;
-  logic                aborted;
   logic [CHANNELS-1:0] channel_done;
   logic                results_in;
   logic                refuse;
+  logic                answer_abort;    // a request still up after rst_n, and no answer made for it
+  logic                answer_pending;  // an answer made, and its request still up
+  logic                answer_refuse;   // the datapath did not drain in time
+  logic                answer_result;   // the bank test has ended with the run's result in
 
   assign results_in    = (&channel_done) && top_idle;
   assign refuse        = (drain_count == 16'hFFFF) && !results_in;
   assign march_start   = (state == DRAIN) && !trst_clear && results_in;
   assign clear_results = (state == IDLE) && start_seen && !trst_clear && !start_ack && (channel_ack == '0);
+  assign answer_abort  = (state == SETTLE) && !trst_clear && (settle_count == 2'd2) && start_seen && !answer_pending;
+  assign answer_refuse = (state == DRAIN) && !trst_clear && !march_start && refuse;
+  assign answer_result = (state == TEST) && !trst_clear && !quiet && !march_busy;
 
   // The drain count and the channel results change only in DRAIN and as a request is taken; their clock also runs
   // in reset.
@@ -209,9 +213,6 @@
       state         <= SETTLE;
       settle_count  <= 2'd0;
       quiet         <= 1'b0;
-      done          <= 1'b0;
-      refused       <= 1'b0;
-      aborted       <= 1'b0;
       start_ack     <= 1'b0;
       chan_bist_req <= '0;
     end else begin
@@ -223,8 +224,6 @@
             state <= IDLE;
           end else if (settle_count == 2'd2) begin
             if (start_seen) begin
-              done      <= 1'b1;
-              aborted   <= 1'b1;
               start_ack <= 1'b1;
               state     <= ANSWER;
             end else begin
@@ -234,9 +233,6 @@
         end
         IDLE: begin
           if (clear_results) begin
-            done          <= 1'b0;
-            refused       <= 1'b0;
-            aborted       <= 1'b0;
             quiet         <= 1'b0;
             chan_bist_req <= '1;
             state         <= DRAIN;
@@ -250,8 +246,6 @@
             state <= TEST;
           end else if (refuse) begin
             chan_bist_req <= '0;
-            done          <= 1'b1;
-            refused       <= 1'b1;
             start_ack     <= 1'b1;
             state         <= ANSWER;
           end
@@ -266,7 +260,6 @@
             if (quiet || trst_clear) begin
               state <= IDLE;
             end else begin
-              done      <= 1'b1;
               start_ack <= 1'b1;
               state     <= ANSWER;
             end
@@ -302,25 +295,72 @@
     assign channel_done[n] = channel_bits[n][0];
   end
 
+  // ANSWER
+  // The tck side takes the status while start_ack is high, and rst_n can clear start_ack under it. The status is
+  // therefore an answer register apart from the run's registers: loaded in the edge that raises start_ack, held
+  // until the next answer, and not reset, so that an assertion of rst_n never changes it under a tck capture. Only
+  // the run's result carries macro fields; an aborted or refused answer has every macro field zero.
+  localparam int FIELDS_W = CHANNELS * RESULT_W + 2 * MACRO_W;
+
+  logic                answer_clk;
+  logic                answer_aborted;
+  logic                answer_refused;
+  logic [FIELDS_W-1:0] run_fields;
+  logic [FIELDS_W-1:0] answer_fields;
+
+  fre_clock_gate u_answer_gate (
+    .clk     (clk),
+    .en      (answer_abort || answer_refuse || answer_result),
+    .test_en (test_en),
+    .gclk    (answer_clk)
+  );
+
+  assign run_fields = {bank1_fail_addr, bank1_fail, bank0_fail_addr, bank0_fail,
+                       channel_bits[3][RESULT_W:1], channel_bits[2][RESULT_W:1],
+                       channel_bits[1][RESULT_W:1], channel_bits[0][RESULT_W:1]};
+
+  always_ff @(posedge answer_clk) begin
+    answer_aborted <= answer_abort;
+    answer_refused <= answer_refuse;
+    answer_fields  <= answer_result ? run_fields : '0;
+  end
+
+  // An answer that rst_n meets before the tck side has dropped its request is offered again as it was made, never
+  // loaded anew, so the tck side may still be copying it however slow tck runs. The flag and the start
+  // synchronizer are not reset by rst_n, so a request that ends while clk is in reset clears the flag.
+  always_ff @(posedge clk) begin
+    if (trst_clear) begin
+      answer_pending <= 1'b0;
+    end else if (answer_abort || answer_refuse || answer_result) begin
+      answer_pending <= 1'b1;
+    end else if (!start_seen) begin
+      answer_pending <= 1'b0;
+    end
+  end
+
   // STATUS
+  // BIST_STATUS takes this only in answers, so done reads 1 in every one.
   logic [BIST_MACROS-1:0] macro_fail;
 
   for (genvar n = 0; n < CHANNELS; n++) begin : g_channel_status
     for (genvar k = 0; k < CHANNEL_MACROS; k++) begin : g_macro
       localparam int M = CHANNEL_MACROS * n + k;
-      assign macro_fail[M]                      = channel_bits[n][1 + 9 * k];
-      assign status[4 + MACRO_W * M]            = channel_bits[n][1 + 9 * k];
-      assign status[5 + MACRO_W * M +: 8]       = channel_bits[n][2 + 9 * k +: 8];
+      localparam int F = RESULT_W * n + 9 * k;
+      assign macro_fail[M]                      = answer_fields[F];
+      assign status[4 + MACRO_W * M]            = answer_fields[F];
+      assign status[5 + MACRO_W * M +: 8]       = answer_fields[F + 1 +: 8];
       assign status[4 + MACRO_W * M + 9]        = 1'b0;
     end
   end
 
-  assign macro_fail[12]                   = bank0_fail;
-  assign macro_fail[13]                   = bank1_fail;
-  assign status[4 + MACRO_W * 12]         = bank0_fail;
-  assign status[5 + MACRO_W * 12 +: 9]    = bank0_fail_addr;
-  assign status[4 + MACRO_W * 13]         = bank1_fail;
-  assign status[5 + MACRO_W * 13 +: 9]    = bank1_fail_addr;
-  assign status[3:0]                      = {|macro_fail, aborted, refused, done};
+  localparam int BANKS_F = CHANNELS * RESULT_W;
+
+  assign macro_fail[12]                   = answer_fields[BANKS_F];
+  assign macro_fail[13]                   = answer_fields[BANKS_F + MACRO_W];
+  assign status[4 + MACRO_W * 12]         = answer_fields[BANKS_F];
+  assign status[5 + MACRO_W * 12 +: 9]    = answer_fields[BANKS_F + 1 +: 9];
+  assign status[4 + MACRO_W * 13]         = answer_fields[BANKS_F + MACRO_W];
+  assign status[5 + MACRO_W * 13 +: 9]    = answer_fields[BANKS_F + MACRO_W + 1 +: 9];
+  assign status[3:0]                      = {|macro_fail, answer_aborted, answer_refused, 1'b1};
 
 endmodule
diff -ru a/rtl/fre_channel_regs.sv b/rtl/fre_channel_regs.sv
--- a/rtl/fre_channel_regs.sv
+++ b/rtl/fre_channel_regs.sv
@@ -153,18 +153,43 @@
     .ack    (ctrl_ack)
   );
 
+  // CTRL's clk copy keeps its value through rst_n. From the assertion of rst_n until clk takes the first transfer
+  // after the release, it follows CTRL through a synchronizer of its own, since the transfer that rst_n cuts or
+  // a write while rst_n is low reaches clk only after the release.
+  logic ctrl_level;
+  logic ctrl_taken;
+
+  fre_sync u_ctrl_level (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (ctrl_capture),
+    .q     (ctrl_level)
+  );
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ctrl_taken <= 1'b0;
+    end else if (ctrl_take) begin
+      ctrl_taken <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (ring_reset_clk) begin
+      capture_en <= 1'b1;
+    end else if (ctrl_take) begin
+      capture_en <= ctrl_payload[3];
+    end else if (!ctrl_taken) begin
+      capture_en <= ctrl_level;
+    end
+  end
+
   // A flush already under way is finished through a ring reset, because the input stage holds it until flush_ack.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      capture_en    <= 1'b1;
       flush_req     <= 1'b0;
       flush_end_row <= 1'b0;
     end else begin
-      if (ring_reset_clk) begin
-        capture_en <= 1'b1;
-      end else if (ctrl_take) begin
-        capture_en <= ctrl_payload[3];
-      end
       if (ctrl_take && ctrl_payload[CMD_FLUSH]) begin
         flush_req     <= 1'b1;
         flush_end_row <= ctrl_payload[CMD_END_ROW];
