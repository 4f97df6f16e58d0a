--- a/tb/ofi_frame_tb.sv
+++ b/tb/ofi_frame_tb.sv
@@ -80,6 +80,7 @@
   );
 
   int frame = 9;
+  string cases = "tests/cases";
   int number = 5;
   int seed = 1;
   int stall_percent = 0;
@@ -113,7 +114,7 @@
   task automatic load_case();
     string base;
     int handle;
-    base = $sformatf("tests/cases/frame_%02d", frame);
+    base = $sformatf("%s/frame_%02d", cases, frame);
     foreach (info[line]) info[line] = 'x;
     handle = $fopen({base, ".info.hex"}, "r");
     if (handle == 0) fail($sformatf("missing case file %s.info.hex", base));
@@ -251,6 +252,7 @@
 
   initial begin : main
     void'($value$plusargs("frame=%d", frame));
+    void'($value$plusargs("cases=%s", cases));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("stall=%d", stall_percent));
     void'($value$plusargs("period_ns=%f", period_ns));
