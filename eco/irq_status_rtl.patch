--- a/rtl/top/ofi_apb_regs.sv
+++ b/rtl/top/ofi_apb_regs.sv
@@ -54,6 +54,7 @@
       10'h004: local_data = {30'd0, cfg_pending, core_reset};
       10'h005: local_data = {27'd0, events};
       10'h006: local_data = {27'd0, irq_enable};
+      10'h007: local_data = {27'd0, events & irq_enable};
       default: local_data = 32'd0;
     endcase
   end
