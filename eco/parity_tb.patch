Release 1.2 result parity in the testbench: the patched cases, PARITY on every word and res_data held while res_valid is low (diff -u against release 1.1).

--- a/tb/manus_ra_tb.sv
+++ b/tb/manus_ra_tb.sv
@@ -10,7 +10,7 @@
   localparam int READBACK_DEPTH = 8192;
   localparam int LATENCY_LIMIT = 270;
   localparam real RESET_NS = 80.0;
-  localparam string CASE_FOLDER = "tests/cases/";
+  localparam string CASE_FOLDER = "build/parity/src/tests/cases/";
 
   // STIMULUS COMMANDS
   localparam logic [3:0] COMMAND_RECORD = 4'd0;
@@ -242,11 +242,26 @@
   endtask
 
   // RESULT MONITOR
+  logic [31:0] held_word = '0;   // res_data while res_valid is low
+
+  // The result register clears at the reset edge itself
+  always @(negedge rst_core_n) held_word = '0;
+
+  task automatic check_parity(input logic [31:0] word);
+    if (^word !== 1'b0)
+      fail($sformatf("result word %08h has PARITY %b, which leaves an odd number of ones", word, word[29]));
+    if (word[28] !== 1'b0)
+      fail($sformatf("result word %08h has bit 28 set", word));
+  endtask
+
   task automatic take_result(input logic [31:0] word);
     case (word[31:30])
       2'b01: begin
         if (verdict_count >= verdict_total)
           fail($sformatf("unexpected verdict word %08h", word));
+        if (word[29] !== verdict_expected[verdict_count][29])
+          fail($sformatf("verdict %0d has PARITY %b, the model gives %b (word %08h, expected %08h)", verdict_count,
+                         word[29], verdict_expected[verdict_count][29], word, verdict_expected[verdict_count]));
         if (word !== verdict_expected[verdict_count])
           fail($sformatf("verdict %0d is %08h, expected %08h", verdict_count, word, verdict_expected[verdict_count]));
         verdict_count++;
@@ -255,6 +270,9 @@
       2'b10: begin
         if (spare_count >= spare_total)
           fail($sformatf("unexpected spare word %08h", word));
+        if (word[29] !== spare_expected[spare_count][29])
+          fail($sformatf("spare word %0d has PARITY %b, the model gives %b (word %08h, expected %08h)", spare_count,
+                         word[29], spare_expected[spare_count][29], word, spare_expected[spare_count]));
         if (word !== spare_expected[spare_count])
           fail($sformatf("spare word %0d is %08h, expected %08h", spare_count, word, spare_expected[spare_count]));
         spare_count++;
@@ -319,6 +337,8 @@
         // result handshake
         if (res_valid === 1'b1) begin
           if (!result_pending) begin
+            check_parity(res_data);
+            held_word = res_data;
             result_pending = 1'b1;
             pending_word = res_data;
             pending_reset_count = core_reset_count;
@@ -336,6 +356,8 @@
         end else begin
           if (res_valid !== 1'b0)
             fail("res_valid unknown");
+          if (rst_core_n && res_data !== held_word)
+            fail($sformatf("res_data moved from %08h to %08h with res_valid low", held_word, res_data));
           if (result_pending && rst_core_n && pending_reset_count == core_reset_count)
             fail("res_valid dropped before the word was taken");
           result_pending = 1'b0;
