Release 1.2 result parity: bit 29 of both result words in the output register (diff -u against release 1.1).

--- a/rtl/ra_egress.sv
+++ b/rtl/ra_egress.sv
@@ -89,12 +89,25 @@
   assign head_single = (head_mask & (head_mask - 8'd1)) == 8'd0;
 
   // OUTPUT REGISTER
-  logic load;
+  logic        load;
+  logic [19:0] verdict_payload;
+  logic [27:0] spare_payload;
+  logic        verdict_parity;
+  logic        spare_parity;
 
   assign load = ~res_valid | res_ready;
   assign verdict_pop = load & verdict_ready;
   assign spare_take = load & ~verdict_ready & (spare_count != 6'd0);
 
+  // Bit 29 gives the word an even number of ones. Exactly one type bit is set in either word,
+  // so it is the XNOR of the payload.
+  assign verdict_payload = {verdict_late[verdict_head], verdict_retired[verdict_head],
+                            verdict_block[verdict_head]};
+  assign spare_payload = {spare_index[spare_head], spare_slice[spare_head], head_column,
+                          spare_block[spare_head]};
+  assign verdict_parity = ~^verdict_payload;
+  assign spare_parity = ~^spare_payload;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       res_valid <= 1'b0;
@@ -102,12 +115,10 @@
     end else if (load) begin
       if (verdict_ready) begin
         res_valid <= 1'b1;
-        res_data <= {2'b01, 10'd0, verdict_late[verdict_head], verdict_retired[verdict_head],
-                     verdict_block[verdict_head]};
+        res_data <= {2'b01, verdict_parity, 9'd0, verdict_payload};
       end else if (spare_count != 6'd0) begin
         res_valid <= 1'b1;
-        res_data <= {2'b10, 2'b00, spare_index[spare_head], spare_slice[spare_head], head_column,
-                     spare_block[spare_head]};
+        res_data <= {2'b10, spare_parity, 1'b0, spare_payload};
       end else begin
         res_valid <= 1'b0;
       end
