--- a/tb/swingle_fre_tb.sv
+++ b/tb/swingle_fre_tb.sv
@@ -362,7 +362,7 @@
   localparam logic [3:0] IR_BIST_CTRL = 4'b0011;
   localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE = 32'h2F4E1001;
+  localparam logic [31:0] IDCODE = 32'h3F4E1001;
 
   // m_axis_tready patterns
   localparam int READY_HIGH = 0;
@@ -386,6 +386,20 @@
   localparam int QUEUE_WORDS = 1024;
   localparam int QUEUE_SLACK = 64;
 
+  // Partition and stream counters, and the port events that they count
+  localparam int LANES = 8;
+  localparam int ROW_WORDS = 16;
+  localparam int LIST_ENTRIES = 256;
+  localparam logic [7:0] ADDR_CTRL = 8'h02;
+  localparam logic [7:0] ADDR_CMD = 8'h03;
+  localparam logic [7:0] ADDR_DROPPED_WORDS = 8'h11;
+  localparam logic [7:0] ADDR_FULL_ROWS = 8'h12;
+  localparam logic [7:0] ADDR_RECTS = 8'h13;
+  localparam logic [7:0] ADDR_LANE_STALLS = 8'h14;
+  localparam logic [7:0] ADDR_WORDS = 8'h11;
+  localparam logic [7:0] ADDR_STALLS = 8'h12;
+  localparam int BIST_TIMEOUT = 300000;
+
   localparam real RING_PERIOD = 33.333;
   localparam real TCK_PERIOD = 66.666;
 
@@ -546,6 +560,25 @@
   int full_seen = FULL_UNKNOWN;
   int stalls_since_idle = 0;
   int core_resets = 0;
+  bit ring_in_stimulus = 1'b0;
+  bit bist_in_stimulus = 1'b0;
+  bit faults_in_stimulus = 1'b0;
+  logic [15:0] ring_data = '0;
+  bit ring_served = 1'b0;
+  bit capture_known = 1'b0;
+  bit capture_on [4] = '{1, 1, 1, 1};
+  bit counts_known [4] = '{0, 0, 0, 0};
+  bit row_open [4] = '{0, 0, 0, 0};
+  bit row_captured [4] = '{0, 0, 0, 0};
+  int row_words [4] = '{0, 0, 0, 0};
+  int row_runs [4] = '{0, 0, 0, 0};
+  bit row_edge [4] = '{0, 0, 0, 0};          // bit 63 of the row's last word
+  bit flush_waits [4] = '{0, 0, 0, 0};       // a flush behind the open row
+  bit lists_empty [4] = '{1, 1, 1, 1};
+  bit list_may_fill [4] = '{0, 0, 0, 0};
+  int port_dropped [4] = '{0, 0, 0, 0};
+  int port_lane_stalls [4] = '{0, 0, 0, 0};
+  int rects_base [4] = '{0, 0, 0, 0};
   bit hold_valid = 1'b0;
   logic [63:0] hold_data = '0;
   longint unsigned appear_cycle = 0;
@@ -625,6 +658,7 @@
           if (fail_ready[n] === 1'b1) begin
             if (mark != 0) mark_accept[mark] = cycle + 1;
             accepted[n]++;
+            count_word(n, stim[index][63:0], stim[index][111]);
             void'(pending[n].pop_front());
             head_loaded[n] = 1'b0;
             head_offered[n] = 1'b0;
@@ -919,8 +953,14 @@
     ring_rx.delete();
     ring_send(op, 3'(node), addr, sent, (flags & 32) == 0);
     ring_wait_driven();
-    if ((flags & 64) != 0) return;
+    if ((flags & 64) != 0) begin
+      if (op == RING_WRITE) note_control_write(node, addr, sent);
+      return;
+    end
     ring_receive(200, found, packet);
+    ring_served = found && packet[71:64] == 8'd4 && packet[7:6] == RING_DONE;
+    ring_data = {packet[23:16], packet[31:24]};
+    if (op == RING_WRITE && ring_served) note_control_write(node, addr, sent);
     if ((flags & 128) != 0) begin
       if (found) fail($sformatf("%s: %0d flits came back, though the ring was in reset", what, packet[71:64]));
     end else if (!found) begin
@@ -1005,6 +1045,262 @@
     top_status(16'h0001, 16'h0005, "after rst_n");
   endtask
 
+  // COUNTS FROM THE PORTS
+
+  function automatic int fragments(input logic [63:0] word);
+    int count;
+    count = 0;
+    for (int i = 0; i < 64; i++)
+      if (word[i] && (i == 0 || !word[i - 1])) count++;
+    return count;
+  endfunction
+
+  function automatic int saturated(input int count);
+    return count > 65535 ? 65535 : count;
+  endfunction
+
+  function automatic bit row_unfinished(input int n);
+    return row_open[n] && row_captured[n] && row_words[n] < ROW_WORDS;
+  endfunction
+
+  // The new list of a row holds at most one entry for each of its runs, so only a row of 256 runs or more can
+  // fill it
+  function automatic void merge_row(input int n);
+    lists_empty[n] = row_runs[n] == 0 || flush_waits[n];
+    if (row_runs[n] >= LIST_ENTRIES) list_may_fill[n] = 1'b1;
+    flush_waits[n] = 1'b0;
+  endfunction
+
+  // After rst_n and BIST the lists are empty and words drop until the next row start
+  function automatic void restart_input(input int n);
+    row_open[n] = 1'b0;
+    row_captured[n] = 1'b0;
+    row_words[n] = 0;
+    row_runs[n] = 0;
+    flush_waits[n] = 1'b0;
+    lists_empty[n] = 1'b1;
+  endfunction
+
+  // Each word taken at fail<n>: dropped, kept with its lane stall cycles, or ignored in a row dropped whole
+  function automatic void count_word(input int n, input logic [63:0] data, input bit row_start);
+    bit present;
+    int extra;
+    if (!capture_known) counts_known[n] = 1'b0;
+    present = row_start ? capture_on[n] : row_unfinished(n);
+    extra = present ? (fragments(data) + LANES - 1) / LANES - 1 : 0;
+    if (extra < 0) extra = 0;
+    if (row_start) begin
+      if (row_unfinished(n)) merge_row(n);
+      row_open[n] = 1'b1;
+      row_captured[n] = capture_on[n];
+      row_words[n] = 0;
+      row_runs[n] = 0;
+    end
+    if (!row_open[n]) begin
+      port_dropped[n] = saturated(port_dropped[n] + 1);
+    end else if (row_captured[n]) begin
+      if (row_words[n] >= ROW_WORDS) begin
+        port_dropped[n] = saturated(port_dropped[n] + 1);
+      end else begin
+        port_lane_stalls[n] = saturated(port_lane_stalls[n] + extra);
+        row_runs[n] += fragments(data) - ((row_words[n] != 0 && row_edge[n] && data[0]) ? 1 : 0);
+        row_edge[n] = data[63];
+        row_words[n]++;
+        if (row_words[n] == ROW_WORDS) merge_row(n);
+      end
+    end
+  endfunction
+
+  // A CTRL or CMD write to a channel. One that meets words still waiting at its input can take effect on either
+  // side of them, so the counts of that channel are no longer known.
+  function automatic void note_control_write(input int node, input logic [7:0] addr, input logic [15:0] data);
+    if (node < 0 || node > 3) return;
+    if (addr == ADDR_CTRL) begin
+      if (pending[node].size() != 0 && capture_on[node] != data[0]) counts_known[node] = 1'b0;
+      capture_on[node] = data[0];
+    end else if (addr == ADDR_CMD) begin
+      if (pending[node].size() != 0 && (data & 16'h0006) != 0) counts_known[node] = 1'b0;
+      if (data[0]) begin
+        if (data[1]) begin
+          if (row_unfinished(node)) merge_row(node);
+          row_open[node] = 1'b0;
+        end
+        if (row_unfinished(node)) flush_waits[node] = 1'b1;
+        else lists_empty[node] = 1'b1;
+      end
+      if (data[2]) begin
+        port_dropped[node] = 0;
+        port_lane_stalls[node] = 0;
+        rects_base[node] = got[node];
+        list_may_fill[node] = 1'b0;
+      end
+    end
+  endfunction
+
+  // REGISTERS AGAINST THE PORTS
+
+  function automatic string node_name(input int node);
+    if (node == TOP_NODE) return "top";
+    return $sformatf("channel %0d", node);
+  endfunction
+
+  task automatic read_register(input int node, input logic [7:0] addr, output logic [15:0] value);
+    ring_access(node, RING_READ, addr, 16'h0000, 0, 16'h0000, 16'h0000);
+    value = ring_data;
+  endtask
+
+  task automatic check_counter(input int node, input logic [7:0] addr, input string name, input logic [15:0] count,
+                               output logic [15:0] value);
+    read_register(node, addr, value);
+    if (ring_served && value !== count)
+      fail($sformatf("%s %s reads %0d, the ports show %0d", node_name(node), name, value, count));
+  endtask
+
+  // With the datapath idle every counter must equal the events that the bench saw at the ports since the last
+  // rst_n or clear. RECTS counts the channel's stream words, because every closed rectangle has left by then.
+  task automatic counters_from_ports(input string when);
+    logic [15:0] words;
+    logic [15:0] stalls;
+    logic [15:0] dropped;
+    logic [15:0] lane;
+    logic [15:0] rects;
+    logic [15:0] full;
+    check_counter(TOP_NODE, ADDR_WORDS, "WORDS", 16'(words_sent), words);
+    check_counter(TOP_NODE, ADDR_STALLS, "STALLS", 16'(stall_cycles), stalls);
+    $display("counters against the ports %s: top WORDS %0d STALLS %0d", when, words, stalls);
+    for (int n = 0; n < 4; n++) begin
+      if (!counts_known[n]) begin
+        $display("counters against the ports %s: channel %0d not compared, its input is not known", when, n);
+      end else begin
+        check_counter(n, ADDR_DROPPED_WORDS, "DROPPED_WORDS", 16'(port_dropped[n]), dropped);
+        check_counter(n, ADDR_LANE_STALLS, "LANE_STALLS", 16'(port_lane_stalls[n]), lane);
+        check_counter(n, ADDR_RECTS, "RECTS", 16'(got[n] - rects_base[n]), rects);
+        if (list_may_fill[n]) begin
+          read_register(n, ADDR_FULL_ROWS, full);
+          $display("counters against the ports %s: channel %0d FULL_ROWS %0d not judged, after a row of 256 runs", when,
+                   n, full);
+        end else begin
+          check_counter(n, ADDR_FULL_ROWS, "FULL_ROWS", 16'h0000, full);
+        end
+        $display("counters against the ports %s: channel %0d DROPPED_WORDS %0d LANE_STALLS %0d RECTS %0d FULL_ROWS %0d",
+                 when, n, dropped, lane, rects, full);
+      end
+    end
+  endtask
+
+  // A few words on each channel whose input drops them must move DROPPED_WORDS by exactly their number, and
+  // the status snapshot must follow. Their 32 fragments must not count as lane stalls.
+  task automatic dropped_words_probe();
+    logic [15:0] dropped_earlier [4];
+    logic [15:0] dropped_later;
+    logic [15:0] lane;
+    bit probed [4];
+    int line;
+    line = command_count + 1;
+    for (int n = 0; n < 4; n++) begin
+      probed[n] = counts_known[n] && (!row_open[n] || (row_captured[n] && row_words[n] >= ROW_WORDS));
+      if (!probed[n]) $display("dropped words: channel %0d not probed, its input would keep them", n);
+      if (probed[n]) read_register(n, ADDR_DROPPED_WORDS, dropped_earlier[n]);
+      for (int k = 0; probed[n] && k < n + 2; k++) begin
+        if (line >= STIM_DEPTH) begin
+          fail("dropped words: no room left in the stimulus memory");
+          return;
+        end
+        stim[line] = {OP_WORD, 8'(n), 16'h0000, 16'h0000, 16'h0000, {32{2'b01}} ^ (64'(k) << 40)};
+        pending[n].push_back(line);
+        line++;
+      end
+    end
+    sync_inputs();
+    repeat (40) @(negedge clk);
+    for (int n = 0; n < 4; n++) begin
+      if (probed[n]) begin
+        check_counter(n, ADDR_DROPPED_WORDS, "DROPPED_WORDS", 16'(port_dropped[n]), dropped_later);
+        check_counter(n, ADDR_LANE_STALLS, "LANE_STALLS", 16'(port_lane_stalls[n]), lane);
+        $display("dropped words: channel %0d DROPPED_WORDS %0d before %0d dropped words, %0d after, LANE_STALLS %0d", n,
+                 dropped_earlier[n], n + 2, dropped_later, lane);
+        if (ring_served && dropped_later === dropped_earlier[n])
+          fail($sformatf("dropped words: channel %0d DROPPED_WORDS stayed at %0d after %0d dropped words", n,
+                         dropped_later, n + 2));
+      end
+    end
+  endtask
+
+  // A BIST start flushes the lists, so rectangles still open there would leave as words that no run expects.
+  // The run's own watchdog must also leave room for the further runs.
+  function automatic bit bist_can_follow(input int runs, input string what);
+    for (int n = 0; n < 4; n++) begin
+      if (!counts_known[n] || !lists_empty[n]) begin
+        fail($sformatf("%s: cannot run, channel %0d may still hold open rectangles", what, n));
+        return 1'b0;
+      end
+    end
+    if ($realtime + real'(runs) * (real'(BIST_IDLE_CYCLES) * clk_period + 40000.0) + 40000.0 > watchdog_at) begin
+      fail($sformatf("%s: cannot run, the run's watchdog leaves no room for %0d BIST runs", what, runs));
+      return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // Memory BIST three times in a row on the idle datapath: with a stuck read bit in two macros, then twice with
+  // none. Every answer replaces all fields, so both later runs must read all-pass. BIST leaves the counters and
+  // the channels' STATUS as they were.
+  task automatic bist_back_to_back();
+    logic [15:0] status_before [4];
+    logic [15:0] status_after;
+    if (!bist_can_follow(3, "BIST back to back")) return;
+    for (int n = 0; n < 4; n++) read_register(n, ADDR_STATUS, status_before[n]);
+
+    swingle_fre_tb_faults::armed[0] = 1'b1;
+    swingle_fre_tb_faults::macro[0] = 4;
+    swingle_fre_tb_faults::ports[0] = 2'b01;
+    swingle_fre_tb_faults::address[0] = 8'h3C;
+    swingle_fre_tb_faults::position[0] = 11;
+    swingle_fre_tb_faults::value[0] = 1'b1;
+    swingle_fre_tb_faults::armed[1] = 1'b1;
+    swingle_fre_tb_faults::macro[1] = 13;
+    swingle_fre_tb_faults::ports[1] = 2'b01;
+    swingle_fre_tb_faults::address[1] = 9'h0A5;
+    swingle_fre_tb_faults::position[1] = 40;
+    swingle_fre_tb_faults::value[1] = 1'b0;
+    bist_expected[4] = {9'h03C, 1'b1};
+    bist_expected[13] = {9'h0A5, 1'b1};
+    $display("BIST back to back: macro 4 bit 11 of address 60 reads 1, macro 13 bit 40 of address 165 reads 0");
+    bist_start(1'b0);
+    bist_wait(BIST_TIMEOUT, 4'b1001, 4'b1111, 1'b0, 0, 1'b0, 1'b1);
+    swingle_fre_tb_faults::armed[0] = 1'b0;
+    swingle_fre_tb_faults::armed[1] = 1'b0;
+
+    for (int run = 0; run < 2; run++) begin
+      $display("BIST back to back: clean run %0d", run + 1);
+      bist_start(1'b0);
+      bist_wait(BIST_TIMEOUT, 4'b0001, 4'b1111, 1'b1, 0, 1'b1, 1'b1);
+    end
+
+    for (int n = 0; n < 4; n++) begin
+      read_register(n, ADDR_STATUS, status_after);
+      $display("BIST back to back: channel %0d STATUS %04h before, %04h after", n, status_before[n], status_after);
+      if (ring_served && status_after !== status_before[n])
+        fail($sformatf("channel %0d STATUS reads %04h after memory BIST, %04h before it", n, status_after,
+                       status_before[n]));
+    end
+    counters_from_ports("after memory BIST");
+    top_status(16'h0001, 16'h0001, "after memory BIST");
+  endtask
+
+  // The start waits for the queue to drain and the bank test holds it empty, so queue_full_seen keeps its value
+  task automatic full_seen_across_bist();
+    logic [15:0] status;
+    if (!bist_can_follow(1, "queue_full_seen across memory BIST")) return;
+    $display("queue_full_seen across memory BIST: flag set before the start");
+    bist_start(1'b0);
+    bist_wait(BIST_TIMEOUT, 4'b0001, 4'b1111, 1'b1, 0, 1'b1, 1'b0);
+    read_register(TOP_NODE, ADDR_STATUS, status);
+    $display("queue_full_seen across memory BIST: top STATUS %04h after the run", status);
+    if (ring_served && status[2] !== 1'b1)
+      fail($sformatf("memory BIST cleared queue_full_seen: top STATUS reads %04h after the run", status));
+  endtask
+
   // TAP
 
   function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
@@ -1248,6 +1544,14 @@
     full_seen = FULL_NEVER;
     stalls_since_idle = 0;
     core_resets++;
+    for (int n = 0; n < 4; n++) begin
+      port_dropped[n] = 0;
+      port_lane_stalls[n] = 0;
+      rects_base[n] = got[n];
+      list_may_fill[n] = 1'b0;
+      counts_known[n] = 1'b1;
+      restart_input(n);
+    end
   endtask
 
   task automatic assert_resets(input int which);
@@ -1259,6 +1563,11 @@
       ring_rst_n = 1'b0;
       ring_checks = 1'b1;
       ring_rx.delete();
+      for (int n = 0; n < 4; n++) begin
+        if (!capture_on[n] && pending[n].size() != 0) counts_known[n] = 1'b0;
+        capture_on[n] = 1'b1;
+      end
+      capture_known = 1'b1;
     end
     if ((which & 4) != 0) begin
       tms = 1'b1;
@@ -1332,7 +1641,13 @@
     logic [143:0] value;
     tap_ir(IR_BIST_CTRL);
     tap_dr(1, 144'h1, value);
-    if (!repeated) bist_start_cycle = cycle;
+    if (!repeated) begin
+      bist_start_cycle = cycle;
+      for (int n = 0; n < 4; n++) begin
+        if (row_unfinished(n)) merge_row(n);
+        restart_input(n);
+      end
+    end
     if (value[0] !== repeated) fail($sformatf("BIST_CTRL captured %b before a %s start", value[0],
                                               repeated ? "repeated" : "first"));
   endtask
@@ -1511,12 +1826,16 @@
           ring_receive(200, found, packet);
           if (!found) fail($sformatf("ring write to node %0d got no answer across rst_n", unit));
           else if (d[17]) ring_check(packet, int'(unit), RING_WRITE, a[7:0], c, 1'b1, c, 16'hFFFF, "write across rst_n");
+          if (found && packet[71:64] == 8'd4 && packet[7:6] == RING_DONE) note_control_write(int'(unit), a[7:0], c);
+          else if (unit < 4 && (a[7:0] == ADDR_CTRL || a[7:0] == ADDR_CMD)) counts_known[unit] = 1'b0;
         end else begin
           repeat (int'(b) + 1) @(posedge ring_clk);
           #1;
           apply_resets(2, 0.0, real'(d[15:0]), 0.0);
           repeat (80) @(negedge ring_clk);
           ring_rx.delete();
+          // ring_rst_n may drop the command or let clk take it
+          if (unit < 4 && a[7:0] == ADDR_CMD && (c & 16'h0006) != 0) counts_known[unit] = 1'b0;
         end
       end
       OP_BIST_START: begin
@@ -1682,6 +2001,14 @@
 
         // Release 2.1 checks at the end of every run
         if (ring_checks && ring_rst_n && rst_n) top_status(16'h0001, 16'h0001, "at the end of the run");
+
+        // Release 2.2 checks, in the runs that use the register ring
+        if (ring_in_stimulus && ring_checks && ring_rst_n && rst_n) begin
+          counters_from_ports("at the end of the run");
+          dropped_words_probe();
+          if (bist_in_stimulus && !faults_in_stimulus) bist_back_to_back();
+          if (full_seen == FULL_SEEN) full_seen_across_bist();
+        end
         if (full_seen == FULL_SEEN) full_seen_resets();
         idcode_after_trst();
         finished = 1'b1;
@@ -1728,6 +2055,9 @@
     releases_checked = 0;
     rotation_on = 1'b0;
     finished = 1'b0;
+    ring_in_stimulus = 1'b0;
+    bist_in_stimulus = 1'b0;
+    faults_in_stimulus = 1'b0;
   endtask
 
   task automatic load_run();
@@ -1740,6 +2070,11 @@
       $finish;
     end
     command_count = int'(stim[0][31:0]);
+    for (int pc = 1; pc <= command_count; pc++) begin
+      if (stim[pc][127:120] == OP_RING) ring_in_stimulus = 1'b1;
+      if (stim[pc][127:120] == OP_BIST_START) bist_in_stimulus = 1'b1;
+      if (stim[pc][127:120] == OP_FAULT) faults_in_stimulus = 1'b1;
+    end
     seed = stim[0][63:32];
     random_start = stim[0][112];
     watchdog_us = int'(stim[0][111:96]);
