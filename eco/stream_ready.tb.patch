--- a/tb/swingle_fre_tb.sv
+++ b/tb/swingle_fre_tb.sv
@@ -347,6 +347,10 @@
   localparam logic [7:0] OP_ROTATION = 8'h12;
   localparam logic [7:0] OP_FAULT = 8'h13;
   localparam logic [7:0] OP_BIST_MACRO = 8'h14;
+  localparam logic [7:0] OP_CYCLES = 8'h15;
+  localparam logic [7:0] OP_BACKED_UP = 8'h16;
+  localparam logic [7:0] OP_BEATS = 8'h17;
+  localparam logic [7:0] OP_HOLD = 8'h18;
   localparam logic [7:0] OP_HEADER = 8'hFF;
 
   localparam logic [1:0] RING_WRITE = 2'b01;
@@ -360,6 +364,15 @@
   localparam logic [3:0] IR_BYPASS = 4'b1111;
   localparam logic [31:0] IDCODE = 32'h1F4E0001;
 
+  // m_axis_tready patterns
+  localparam int READY_HIGH = 0;
+  localparam int READY_LONG_LOWS = 1;
+  localparam int READY_LOW = 2;
+  localparam int READY_TOGGLE = 3;
+  localparam int READY_AFTER_BEAT = 4;
+  localparam int READY_ALTERNATE = 5;
+  localparam int READY_PULSE = 6;
+
   localparam real RING_PERIOD = 33.333;
   localparam real TCK_PERIOD = 66.666;
 
@@ -479,11 +492,14 @@
   // BENCH STATE
 
   string test_name = "workload";
+  string then_name = "";
+  string case_folder = "tests/cases";
   logic [127:0] stim [STIM_DEPTH];
   logic [63:0] expect_file [EXPECT_DEPTH];
   int command_count = 0;
   int unsigned seed = 1;
   int watchdog_us = 1000;
+  realtime watchdog_at = 0.0;
   bit random_start = 1'b0;
 
   logic [63:0] expected [4][CHANNEL_DEPTH];
@@ -506,6 +522,14 @@
   int ready_longest = 1;
   int ready_permille = 0;
   int ready_low_left = 0;
+  int ready_span = 0;
+  bit last_beat = 1'b0;
+  int beat_window_left = 0;
+  int beat_count = 0;
+  int ready_low_run [4] = '{0, 0, 0, 0};
+  bit held_on = 1'b0;
+  logic [63:0] held_word = '0;
+  int held_taken = 0;
   bit hold_valid = 1'b0;
   logic [63:0] hold_data = '0;
   longint unsigned appear_cycle = 0;
@@ -593,6 +617,8 @@
           end
         end
       end
+      if (offer && fail_ready[n] !== 1'b1) ready_low_run[n]++;
+      else ready_low_run[n] = 0;
       if (!offer) begin
         fail_valid[n] = 1'b0;
         fail_data[n] = {$urandom, $urandom};
@@ -696,6 +722,7 @@
         fail($sformatf("stream word %0d of channel %0d is %s, expected %s", got[n], n, rect_text(word),
                        rect_text(expected[n][got[n]])));
       appear_at[n][got[n]] = appeared;
+      if (held_on && word === held_word) held_taken++;
       if (rotation_on) check_rotation(n);
       got[n]++;
     end
@@ -704,8 +731,8 @@
 
   always @(negedge clk) begin
     case (ready_mode)
-      0: m_axis_tready = 1'b1;
-      1: begin
+      READY_HIGH: m_axis_tready = 1'b1;
+      READY_LONG_LOWS: begin
         if (ready_low_left != 0) begin
           ready_low_left--;
           m_axis_tready = 1'b0;
@@ -716,10 +743,27 @@
           m_axis_tready = 1'b1;
         end
       end
-      2: m_axis_tready = 1'b0;
+      READY_LOW: m_axis_tready = 1'b0;
+      READY_AFTER_BEAT: m_axis_tready = !last_beat;
+      READY_ALTERNATE: m_axis_tready = cycle[0] == 1'(ready_span);
+      READY_PULSE: begin
+        if (ready_low_left != 0) begin
+          ready_low_left--;
+          m_axis_tready = 1'b0;
+        end else begin
+          ready_low_left = ready_span - 1;
+          m_axis_tready = 1'b1;
+        end
+      end
       default: m_axis_tready = 1'($urandom);
     endcase
 
+    if (beat_window_left != 0) begin
+      if (m_axis_tvalid === 1'b1 && m_axis_tready) beat_count++;
+      beat_window_left--;
+    end
+    last_beat = rst_n && m_axis_tvalid === 1'b1 && m_axis_tready;
+
     if (core_checks) begin
       if (!rst_n || (since_release < 2 && !scan_mode)) begin
         if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high while the datapath is in reset");
@@ -743,6 +787,17 @@
     end
   end
 
+  // The port must drop valid at the assertion of rst_n itself, not at the next clk edge
+  always @(negedge rst_n) begin
+    #0.01;
+    if (core_checks && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid still high just after the assertion of rst_n");
+  end
+
+  always @(posedge clk) begin
+    if (core_checks && !rst_n && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
+      fail("a stream word was transferred while rst_n was low");
+  end
+
   // REGISTER RING DRIVER AND MONITOR
 
   always @(negedge ring_clk) begin
@@ -1276,7 +1331,8 @@
         ready_mode = int'(a);
         ready_longest = b == 0 ? 1 : int'(b);
         ready_permille = int'(c);
-        ready_low_left = 0;
+        ready_span = int'(b);
+        ready_low_left = ready_mode == READY_PULSE ? int'(b) - 1 : 0;
       end
       OP_RING: ring_access(int'(unit), a[9:8], a[7:0], c, int'(b), d[15:0], d[31:16]);
       OP_RING_RAW: begin
@@ -1352,6 +1408,59 @@
       end
       OP_BIST_WAIT: bist_wait(int'(a) * 1024, b[3:0], b[7:4], c[0], longint'(d), c[1], c[2]);
       OP_BIST_MACRO: bist_expected[unit] = a[9:0];
+      OP_CYCLES: repeat (int'(a)) @(negedge clk);
+      OP_BACKED_UP: begin
+        // every channel in unit must hold its fail word back for a cycles in a row
+        int waited;
+        bit backed_up;
+        waited = 0;
+        backed_up = 1'b0;
+        while (!backed_up && waited < int'(b) * 256) begin
+          @(negedge clk);
+          waited++;
+          backed_up = 1'b1;
+          for (int n = 0; n < 4; n++)
+            if (unit[n] && ready_low_run[n] < int'(a)) backed_up = 1'b0;
+        end
+        if (!backed_up)
+          fail($sformatf("stream stall: fail_ready low runs %0d %0d %0d %0d after %0d cycles, wanted %0d on %b",
+                         ready_low_run[0], ready_low_run[1], ready_low_run[2], ready_low_run[3], waited, a,
+                         unit[3:0]));
+        else if (!hold_valid)
+          fail("stream stall: the channels are backed up but no word is held on m_axis");
+        else
+          $display("stream stall: channels %b backed up to the fail inputs after %0d cycles", unit[3:0], waited);
+      end
+      OP_BEATS: begin
+        beat_count = 0;
+        beat_window_left = int'(a);
+        wait (beat_window_left == 0);
+        $display("stream beats: %0d in %0d cycles", beat_count, a);
+        if (beat_count != int'(b))
+          fail($sformatf("stream beats: %0d words taken in %0d cycles, expected %0d", beat_count, a, b));
+      end
+      OP_HOLD: begin
+        if (a == 0) begin
+          int waited;
+          waited = 0;
+          while (!hold_valid && waited < int'(b)) begin
+            @(negedge clk);
+            waited++;
+          end
+          if (!hold_valid) begin
+            fail($sformatf("no stream word held on m_axis within %0d cycles", b));
+          end else begin
+            held_word = hold_data;
+            held_taken = 0;
+            held_on = 1'b1;
+            $display("held on m_axis: %s", rect_text(held_word));
+          end
+        end else begin
+          if (held_taken != int'(b))
+            fail($sformatf("held word %016h taken %0d times, expected %0d", held_word, held_taken, b));
+          held_on = 1'b0;
+        end
+      end
       OP_FAULT: begin
         swingle_fre_tb_faults::armed[unit] = a[15];
         swingle_fre_tb_faults::macro[unit] = int'(a[7:0]);
@@ -1448,20 +1557,33 @@
         if (latency_seen) $display("FIGURE latency_cycles %0d", latency_worst);
         $display("rst_n releases: %0d, fail_ready high on every channel after clk edge %0d", releases_checked,
                  READY_RELEASE_EDGE);
-        if (errors == 0) $display("BENCH PASS");
-        else $display("BENCH FAIL: %0d errors", errors);
         finished = 1'b1;
-        $finish;
+        if (then_name != "") begin
+          $display("run %s: end, %0d errors so far", test_name, errors);
+        end else begin
+          if (errors == 0) $display("BENCH PASS");
+          else $display("BENCH FAIL: %0d errors", errors);
+          $finish;
+        end
       end
       default: fail($sformatf("unknown operation %02h at line %0d", op, pc));
     endcase
   endtask
 
-  initial begin : main
-    int total;
+  // Clears what one run leaves in the checker, so that a second run can follow in the same simulation
+  task automatic clear_run();
     for (int n = 0; n < 4; n++) begin
-      fail_data[n] = '0;
-      fail_row[n] = '0;
+      expected_count[n] = 0;
+      got[n] = 0;
+      limit[n] = 0;
+      lost[n] = 0;
+      head_loaded[n] = 1'b0;
+      head_offered[n] = 1'b0;
+      gap_left[n] = 0;
+      accepted[n] = 0;
+      held[n] = 0;
+      rotation_from[n] = 0;
+      rotation_to[n] = 0;
     end
     for (int m = 0; m < MARKS; m++) begin
       mark_offer[m] = 0;
@@ -1471,19 +1593,30 @@
     for (int i = 0; i < EXPECT_DEPTH; i++) expect_file[i] = '0;
     for (int m = 0; m < 14; m++) bist_expected[m] = '0;
     for (int s = 0; s < swingle_fre_tb_faults::SLOTS; s++) swingle_fre_tb_faults::armed[s] = 1'b0;
+    ready_mode = READY_HIGH;
+    ready_low_left = 0;
+    held_on = 1'b0;
+    latency_worst = 0;
+    latency_seen = 1'b0;
+    releases_checked = 0;
+    rotation_on = 1'b0;
+    finished = 1'b0;
+  endtask
 
-    if ($value$plusargs("test=%s", test_name)) begin
-    end
-    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stim);
-    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expect_file);
+  task automatic load_run();
+    int total;
+    clear_run();
+    $readmemh({case_folder, "/", test_name, ".stim.hex"}, stim);
+    $readmemh({case_folder, "/", test_name, ".expect.hex"}, expect_file);
     if (stim[0][127:120] != OP_HEADER) begin
-      $display("BENCH FAIL: no stimulus for run %s", test_name);
+      $display("BENCH FAIL: no stimulus for run %s in %s", test_name, case_folder);
       $finish;
     end
     command_count = int'(stim[0][31:0]);
     seed = stim[0][63:32];
     random_start = stim[0][112];
     watchdog_us = int'(stim[0][111:96]);
+    watchdog_at = $realtime + real'(watchdog_us) * 1000.0;
     if ($value$plusargs("seed=%d", seed)) begin
     end
     void'($urandom(seed));
@@ -1496,25 +1629,56 @@
     end
     $display("run %s: %0d commands, %0d stream words expected (%0d %0d %0d %0d), seed %0d", test_name,
              command_count, total, expected_count[0], expected_count[1], expected_count[2], expected_count[3], seed);
+  endtask
 
+  task automatic play_run();
     if (!random_start) begin
       tms = 1'b1;
       apply_resets(7, 200.0, 200.0, 200.0);
       repeat (8) @(negedge ring_clk);
     end
-
     for (int pc = 1; pc <= command_count && !finished; pc++) run_command(pc);
     if (!finished) begin
       fail("stimulus ended without an end command");
       $finish;
     end
+  endtask
+
+  // A run named by +then= comes from eco/cases and follows the first in the same simulation, from a fresh
+  // reset of every domain. +cases= moves the first run's folder, so that an ECO run can also go alone.
+  initial begin : main
+    for (int n = 0; n < 4; n++) begin
+      fail_data[n] = '0;
+      fail_row[n] = '0;
+    end
+    if ($value$plusargs("test=%s", test_name)) begin
+    end
+    if ($value$plusargs("then=%s", then_name)) begin
+    end
+    if ($value$plusargs("cases=%s", case_folder)) begin
+    end
+    load_run();
+    play_run();
+    if (then_name != "") begin
+      test_name = then_name;
+      then_name = "";
+      case_folder = "eco/cases";
+      // The resets start a quarter period after a rising edge, clear of both edges for the checks at the
+      // falling edge and for the release count
+      @(posedge clk);
+      #(clk_period / 4.0);
+      load_run();
+      play_run();
+    end
   end
 
+  // Each run has its own watchdog from its stimulus header
   initial begin : watchdog
     #1;
-    #(real'(watchdog_us) * 1000.0);
-    $display("BENCH FAIL: watchdog after %0d us, words waiting %0d %0d %0d %0d, stream words %0d %0d %0d %0d", watchdog_us,
-             pending[0].size(), pending[1].size(), pending[2].size(), pending[3].size(), got[0], got[1], got[2], got[3]);
+    while ($realtime < watchdog_at) #(1000.0);
+    $display("BENCH FAIL: watchdog after %0d us of run %s, words waiting %0d %0d %0d %0d, stream words %0d %0d %0d %0d",
+             watchdog_us, test_name, pending[0].size(), pending[1].size(), pending[2].size(), pending[3].size(),
+             got[0], got[1], got[2], got[3]);
     $finish;
   end
 
