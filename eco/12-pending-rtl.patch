--- a/rtl/top/ofi_cfg_cross.sv
+++ b/rtl/top/ofi_cfg_cross.sv
@@ -61,8 +61,8 @@
     end
   end
 
-  // reads 0 while the core is held in reset, and 1 from its release until the transfer ends
-  assign p_pending = (pend || req) && !p_core_reset;
+  // a core in reset has taken nothing, so the registers stay pending
+  assign p_pending = pend || req;
 
   // core side
   ofi_sync u_req_sync (
