--- a/tb/swingle_fre_tb.sv
+++ b/tb/swingle_fre_tb.sv
@@ -362,7 +362,7 @@
   localparam logic [3:0] IR_BIST_CTRL = 4'b0011;
   localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE = 32'h1F4E0001;
+  localparam logic [31:0] IDCODE = 32'h2F4E1001;
 
   // m_axis_tready patterns
   localparam int READY_HIGH = 0;
@@ -373,6 +373,19 @@
   localparam int READY_ALTERNATE = 5;
   localparam int READY_PULSE = 6;
 
+  // Top STATUS and what the ports tell of its queue_full_seen bit
+  localparam int TOP_NODE = 4;
+  localparam logic [7:0] ADDR_STATUS = 8'h10;
+  localparam int FULL_NEVER = 0;
+  localparam int FULL_SEEN = 1;
+  localparam int FULL_UNKNOWN = 2;
+
+  // The queue holds 1,024 words and grows by at most one a cycle, only while the stream holds a word back. After
+  // a cycle with m_axis_tvalid low it holds no more than its read pipeline, so it cannot fill before about 1,024
+  // stall cycles have followed that cycle. The slack covers the words in the pipeline.
+  localparam int QUEUE_WORDS = 1024;
+  localparam int QUEUE_SLACK = 64;
+
   localparam real RING_PERIOD = 33.333;
   localparam real TCK_PERIOD = 66.666;
 
@@ -530,6 +543,9 @@
   bit held_on = 1'b0;
   logic [63:0] held_word = '0;
   int held_taken = 0;
+  int full_seen = FULL_UNKNOWN;
+  int stalls_since_idle = 0;
+  int core_resets = 0;
   bit hold_valid = 1'b0;
   logic [63:0] hold_data = '0;
   longint unsigned appear_cycle = 0;
@@ -779,10 +795,12 @@
           hold_valid = 1'b1;
           hold_data = m_axis_tdata;
           if (stall_cycles < 65535) stall_cycles++;
+          note_stall();
         end
       end else begin
         if (hold_valid) fail("m_axis_tvalid fell before its word was taken");
         hold_valid = 1'b0;
+        stalls_since_idle = 0;
       end
     end
   end
@@ -890,6 +908,10 @@
     bit found;
     logic [71:0] packet;
     string what;
+    int seen_before;
+    int resets_before;
+    seen_before = full_seen;
+    resets_before = core_resets;
     what = $sformatf("ring %s node %0d address %02h", op == RING_WRITE ? "write" : (op == RING_READ ? "read" : "packet"),
                      node, addr);
     if ((flags & 4) != 0) expect_data = 16'(words_sent);
@@ -905,10 +927,84 @@
       if ((flags & 1) == 0) fail($sformatf("%s: nothing came back from the ring", what));
     end else if ((flags & 16) == 0) begin
       ring_check(packet, node, op, addr, sent, (flags & 2) == 0, expect_data, mask, what);
+      if (node == TOP_NODE && op == RING_READ && addr == ADDR_STATUS && (flags & 2) == 0 &&
+          packet[71:64] == 8'd4 && packet[7:6] == RING_DONE)
+        check_full_seen({packet[23:16], packet[31:24]}, seen_before, resets_before);
     end
     repeat (2) @(negedge ring_clk);
   endtask
 
+  // QUEUE FULL FLAG
+
+  function automatic int words_left();
+    int left;
+    left = 0;
+    for (int n = 0; n < 4; n++)
+      if (limit[n] > got[n]) left += limit[n] - got[n];
+    return left;
+  endfunction
+
+  // Only the words of the segment not yet taken can be in the queue
+  function automatic void note_stall();
+    stalls_since_idle++;
+    if (full_seen == FULL_NEVER && stalls_since_idle + QUEUE_SLACK >= QUEUE_WORDS && words_left() >= QUEUE_WORDS)
+      full_seen = FULL_UNKNOWN;
+  endfunction
+
+  // The bit must read 0 while valid is 0, 0 while the queue cannot have filled since rst_n, and 1 once it has.
+  // Where the ports cannot tell whether the queue filled, a 1 that is read must hold until rst_n. A read across an
+  // assertion of rst_n is judged on valid alone.
+  task automatic check_full_seen(input logic [15:0] status, input int seen_before, input int resets_before);
+    string known;
+    known = seen_before == FULL_NEVER ? "never full" : (seen_before == FULL_SEEN ? "filled" : "not known");
+    $display("top STATUS %04h: valid %b queue_full_seen %b, queue %s since rst_n", status, status[0], status[2],
+             known);
+    if (status[0] !== 1'b1) begin
+      if (status[2] !== 1'b0) fail($sformatf("top STATUS %04h shows queue_full_seen while valid is 0", status));
+    end else if (core_resets == resets_before) begin
+      if (seen_before == FULL_NEVER && full_seen == FULL_NEVER && status[2] !== 1'b0)
+        fail($sformatf("top STATUS %04h shows queue_full_seen, but the queue cannot have filled since rst_n", status));
+      if (seen_before == FULL_SEEN && status[2] !== 1'b1)
+        fail($sformatf("top STATUS %04h lost queue_full_seen, though the queue filled after the last rst_n", status));
+      if (full_seen == FULL_UNKNOWN && status[2] === 1'b1) full_seen = FULL_SEEN;
+    end
+  endtask
+
+  task automatic top_status(input logic [15:0] expect_data, input logic [15:0] mask, input string when);
+    $display("top STATUS read %s", when);
+    ring_access(TOP_NODE, RING_READ, ADDR_STATUS, 16'h0000, 0, expect_data, mask);
+  endtask
+
+  // ring_rst_n is applied with clk running, so that clk takes its assertion, and released with clk held low,
+  // so that no snapshot can complete before the first read. Stopping clk touches nothing else, because the
+  // datapath is idle by then.
+  task automatic full_seen_resets();
+    $display("queue_full_seen across ring_rst_n and rst_n");
+    @(posedge clk);
+    #(clk_period / 4.0);
+    assert_resets(2);
+    repeat (8) @(negedge clk);
+    clk_run = 1'b0;
+    #(200.0);
+    release_resets(2);
+    repeat (4) @(negedge ring_clk);
+    top_status(16'h0000, 16'h0005, "after ring_rst_n with clk stopped");
+    clk_run = 1'b1;
+    repeat (40) @(negedge ring_clk);
+    top_status(16'h0005, 16'h0005, "after ring_rst_n with clk running");
+
+    @(posedge clk);
+    #(clk_period / 4.0);
+    assert_resets(1);
+    repeat (24) @(negedge ring_clk);
+    top_status(16'h0000, 16'h0005, "during rst_n");
+    @(posedge clk);
+    #(clk_period / 4.0);
+    release_resets(1);
+    repeat (40) @(negedge ring_clk);
+    top_status(16'h0001, 16'h0005, "after rst_n");
+  endtask
+
   // TAP
 
   function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
@@ -1021,6 +1117,24 @@
     if (value[31:0] !== IDCODE) fail($sformatf("IDCODE reads %08h %s", value[31:0], when));
   endtask
 
+  // A 64-bit scan right after trst_n gives IDCODE and then the first 32 bits shifted in, and the next scan's
+  // Capture-DR must load IDCODE over the rest of them
+  task automatic idcode_after_trst();
+    logic [143:0] value;
+    logic [63:0] pattern;
+    pattern = 64'hC3A5_5A3C_96E1_0F78;
+    apply_resets(4, 0.0, 0.0, 4.0 * TCK_PERIOD);
+    tap_dr(64, {80'h0, pattern}, value);
+    if (value[31:0] !== IDCODE) fail($sformatf("IDCODE reads %08h after trst_n", value[31:0]));
+    if (value[63:32] !== pattern[31:0])
+      fail($sformatf("IDCODE register gave %08h after 32 bits, not the %08h shifted in", value[63:32], pattern[31:0]));
+    tap_dr(32, '0, value);
+    if (value[31:0] !== IDCODE)
+      fail($sformatf("IDCODE reads %08h after a Capture-DR that followed a shift of %08h", value[31:0],
+                     pattern[63:32]));
+    $display("IDCODE %08h after trst_n and after a Capture-DR over shifted data", value[31:0]);
+  endtask
+
   task automatic tap_check(input int which);
     logic [143:0] value;
     logic [143:0] pattern;
@@ -1131,6 +1245,9 @@
     words_sent = 0;
     stall_cycles = 0;
     core_checks = 1'b1;
+    full_seen = FULL_NEVER;
+    stalls_since_idle = 0;
+    core_resets++;
   endtask
 
   task automatic assert_resets(input int which);
@@ -1430,6 +1547,11 @@
           fail("stream stall: the channels are backed up but no word is held on m_axis");
         else
           $display("stream stall: channels %b backed up to the fail inputs after %0d cycles", unit[3:0], waited);
+        // With the stream stopped, channels backed up to their fail inputs mean a full queue
+        if (backed_up && hold_valid && ready_mode == READY_LOW) begin
+          full_seen = FULL_SEEN;
+          top_status(16'h0005, 16'h0005, "with the queue full");
+        end
       end
       OP_BEATS: begin
         beat_count = 0;
@@ -1557,6 +1679,11 @@
         if (latency_seen) $display("FIGURE latency_cycles %0d", latency_worst);
         $display("rst_n releases: %0d, fail_ready high on every channel after clk edge %0d", releases_checked,
                  READY_RELEASE_EDGE);
+
+        // Release 2.1 checks at the end of every run
+        if (ring_checks && ring_rst_n && rst_n) top_status(16'h0001, 16'h0001, "at the end of the run");
+        if (full_seen == FULL_SEEN) full_seen_resets();
+        idcode_after_trst();
         finished = 1'b1;
         if (then_name != "") begin
           $display("run %s: end, %0d errors so far", test_name, errors);
