--- a/rtl/slice/ofi_fit.sv
+++ b/rtl/slice/ofi_fit.sv
@@ -155,13 +155,13 @@
     end
   end
 
-  // empty entries are not read and weigh nothing
+  // empty entries and entries of cost 224 and above (exponent 0) are not read and weigh nothing
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       seed_rd <= 1'b0;
       data_valid <= 1'b0;
     end else begin
-      seed_rd <= live_next && entry_next[11];
+      seed_rd <= live_next && entry_next[11] && entry_next[10:8] != 3'd0;
       data_valid <= seed_rd;
     end
   end
