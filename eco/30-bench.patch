--- a/tb/ofi_tb.sv
+++ b/tb/ofi_tb.sv
@@ -3,7 +3,7 @@
   timeunit 1ns;
   timeprecision 1ps;
 
-  localparam int FRAMES = 9;
+  localparam int FRAMES = 11;
   localparam int EDGE_MAX = 512;
   localparam int SEED_MAX = 2048;
   localparam int FLOW_MAX = 8192;
@@ -28,7 +28,7 @@
   localparam logic [11:0] FRAMES_DONE = 12'h028;
   localparam logic [11:0] MISMATCH_TILES = 12'h02C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4F46_4901;
+  localparam logic [31:0] ID_VALUE = 32'h4F46_4903;
   localparam logic [31:0] THRESH_RESET = 32'h0000_1000;
   localparam logic [31:0] SIZE_RESET = 32'h021C_03C0;
   localparam logic [31:0] GRID_RESET = 32'h0000_1423;
@@ -139,6 +139,7 @@
 
   // run settings
   string test = "workload";
+  string cases = "tests/cases";
   int seed = 1;
   real period_ns = 1.122;
   real pclk_phase_ns = 3.3;
@@ -255,7 +256,7 @@
     string base;
     int handle;
     int lines [4];
-    base = $sformatf("tests/cases/frame_%02d", frame);
+    base = $sformatf("%s/frame_%02d", cases, frame);
     foreach (lines[kind]) begin
       string name;
       case (kind)
@@ -1436,6 +1437,31 @@
     finish_run();
   endtask
 
+  // the frame follows a reset with EVENTS clear, so ZERO_WEIGHT can only come from its nodes whose entries
+  // all cost 224 or more
+  task automatic run_fit_cutoff();
+    if (info[10][ZEROS] == 0) fail("frame 10 has no zero-weight node");
+    start_up();
+    reg_write(IRQ_ENABLE, 32'h1 << ZERO_WEIGHT);
+    expect_read(EVENTS, 32'h0);
+    push_frame(10, 1);
+    wait_delivered();
+    expect_events(5'b00110, 5'b11001);
+    expect_irq(1'b1, 3);
+    expect_read(IRQ_STATUS, 32'h1 << ZERO_WEIGHT);
+    expect_read(ZERO_NODES, info[10][ZEROS]);
+    expect_read(FALLBACK_NODES, info[10][FALLBACKS]);
+    expect_read(FRAMES_DONE, 32'd1);
+
+    // clearing ZERO_WEIGHT leaves FRAME_DONE
+    reg_write(EVENTS, 32'h1 << ZERO_WEIGHT);
+    expect_irq(1'b0, 3);
+    expect_events(5'b00100, 5'b11011);
+    reg_write(IRQ_ENABLE, 32'h0);
+    expect_read(ID, ID_VALUE);
+    finish_run();
+  endtask
+
   task automatic run_irq_status();
     job_t job;
     logic [31:0] data;
@@ -1560,11 +1586,15 @@
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
+    void'($value$plusargs("cases=%s", cases));
     for (int stream = 0; stream < 4; stream++)
       random_state[stream] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << (8 * stream + 1)) ^ 64'(stream * 7919 + 1);
     for (int stream = 0; stream < 4; stream++) void'(random32(stream));
     pclk_phase_ns = 0.5 + random_range(TEST_RANDOM, 0, 8999) / 1000.0;
-    for (int frame = 0; frame < FRAMES; frame++) load_frame(frame);
+
+    // frame 09 has 20 tiles, more than the stream arrays hold
+    for (int frame = 0; frame < FRAMES; frame++)
+      if (frame != 9) load_frame(frame);
     case (test)
       "workload": limit_us = 400.0;
       "one_frame": limit_us = 150.0;
@@ -1575,6 +1605,7 @@
       "mismatch": limit_us = 400.0;
       "registers": limit_us = 400.0;
       "irq_status": limit_us = 300.0;
+      "fit_cutoff": limit_us = 150.0;
       default: fail($sformatf("unknown test %s", test));
     endcase
     $display("test %s, seed %0d, clk %0.3f ns, pclk phase %0.3f ns", test, seed, period_ns, pclk_phase_ns);
@@ -1588,6 +1619,7 @@
       "min_reset": run_min_reset();
       "mismatch": run_mismatch();
       "irq_status": run_irq_status();
+      "fit_cutoff": run_fit_cutoff();
       default: run_registers();
     endcase
   end
