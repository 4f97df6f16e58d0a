--- a/rtl/top/ofi_apb_regs.sv
+++ b/rtl/top/ofi_apb_regs.sv
@@ -23,7 +23,7 @@
   input  logic [4:0]  event_in
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4F46_4901;
+  localparam logic [31:0] ID_VALUE = 32'h4F46_4903;
 
   logic [9:0]  word;
   logic        start;
