diff -ru a/tb/swingle_fre_tb.sv b/tb/swingle_fre_tb.sv
--- a/tb/swingle_fre_tb.sv
+++ b/tb/swingle_fre_tb.sv
@@ -1655,7 +1655,7 @@
   // A start from an idle datapath is polled back to back, so its duration is known to one poll
   task automatic bist_wait(input int timeout, input logic [3:0] expect_bits, input logic [3:0] mask,
                            input bit macros_pass, input longint unsigned least, input bit from_idle,
-                           input bit macros_listed);
+                           input bit macros_listed, input bit aborted_or_listed = 1'b0);
     logic [143:0] value;
     logic [143:0] paused;
     longint unsigned elapsed;
@@ -1685,6 +1685,11 @@
       fail($sformatf("BIST_STATUS read through Pause-DR gave %036h, a plain read %036h", paused, value));
     $display("BIST answered after %0d clk cycles: done %b refused %b aborted %b fail %b", elapsed, value[0],
              value[1], value[2], value[3]);
+    // A request that rst_n met may be answered as aborted, every field zero, or with the run's own result
+    if (aborted_or_listed && value[3:0] === 4'b0101 && value[143:4] === '0) begin
+      for (int m = 0; m < 14; m++) bist_expected[m] = '0;
+      return;
+    end
     if ((value[3:0] & mask) !== (expect_bits & mask))
       fail($sformatf("BIST_STATUS bits 3:0 are %b, expected %b under mask %b", value[3:0], expect_bits, mask));
     if (macros_pass && value[143:4] !== '0) begin
@@ -1842,7 +1847,7 @@
         if (!a[0]) sync_inputs();
         bist_start(a[1]);
       end
-      OP_BIST_WAIT: bist_wait(int'(a) * 1024, b[3:0], b[7:4], c[0], longint'(d), c[1], c[2]);
+      OP_BIST_WAIT: bist_wait(int'(a) * 1024, b[3:0], b[7:4], c[0], longint'(d), c[1], c[2], c[3]);
       OP_BIST_MACRO: bist_expected[unit] = a[9:0];
       OP_CYCLES: repeat (int'(a)) @(negedge clk);
       OP_BACKED_UP: begin
