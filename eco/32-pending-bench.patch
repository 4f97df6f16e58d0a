--- a/tb/ofi_tb.sv
+++ b/tb/ofi_tb.sv
@@ -915,6 +915,21 @@
     end while (status[1:0] != 2'b00);
   endtask
 
+  // reads at once after a release: each bit falls once and stays low, both within the limit
+  task automatic expect_status_settles(input logic [31:0] previous, input longint since, input int limit);
+    logic [31:0] status;
+    while (previous !== 32'h0) begin
+      reg_read(STATUS, status, 1'b1);
+      if (status[31:2] !== 30'h0 || (status[1:0] & ~previous[1:0]) !== 2'b00)
+        fail($sformatf("STATUS reads %h after %h", status, previous));
+      if (status === 32'h1) $display("STATUS 1 at pclk cycle %0d after the release", pclk_cycle - since);
+      if (status !== 32'h0 && pclk_cycle - since > limit)
+        fail($sformatf("STATUS still %h %0d pclk cycles after the release", status, pclk_cycle - since));
+      previous = status;
+    end
+    $display("STATUS 0 at pclk cycle %0d after the release", pclk_cycle - since);
+  endtask
+
   task automatic expect_irq(input logic level, input int limit);
     int cycles;
     cycles = 0;
@@ -1087,7 +1102,7 @@
     $display("counter read during reset entry: pslverr %b after %0d waits", error, waits);
     wait_pclk(8);
     expect_counter_error(FRAMES_DONE);
-    expect_read(STATUS, 32'h1, 32'h1);
+    expect_read(STATUS, 32'h3);
     expect_read(FIT_THRESH, THRESH_RESET);
     reg_write(FIT_THRESH, info[8][THRESH]);
     #(100.0 + random_range(TEST_RANDOM, 0, 2000) / 10.0);
@@ -1322,7 +1337,7 @@
     #(60.0 + random_range(TEST_RANDOM, 0, 100) / 10.0);
     presetn = 1'b1;
     wait_pclk(4);
-    expect_read(STATUS, 32'h1, 32'hFFFF_FFFD);
+    expect_read(STATUS, 32'h3);
     expect_counter_error(ZERO_NODES);
     expect_counter_error(FALLBACK_NODES);
     expect_counter_error(FRAMES_DONE);
@@ -1357,7 +1372,7 @@
     reg_write(ID, 32'h0);
     expect_read(ID, ID_VALUE);
     reg_write(STATUS, 32'hFFFF_FFFF);
-    expect_read(STATUS, 32'h1, 32'hFFFF_FFFD);
+    expect_read(STATUS, 32'h3);
     reg_write(EVENTS, 32'hFFFF_FFFF);
     expect_read(EVENTS, 32'h0);
     reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
@@ -1462,6 +1477,51 @@
     finish_run();
   endtask
 
+  task automatic run_config_pending();
+    logic [31:0] status;
+    longint since;
+    int reads;
+
+    // APB released, core held in reset
+    config_auto = 1'b0;
+    #(60.0 + random_range(TEST_RANDOM, 0, 100) / 10.0);
+    presetn = 1'b1;
+    wait_pclk(10);
+    reg_write(FIT_THRESH, 32'h0000_2000);
+    expect_read(STATUS, 32'h3, 32'hFFFF_FFFF, 1'b1);
+    reads = 1;
+    while ($realtime < 20000.0) begin
+      expect_read(STATUS, 32'h3);
+      reads++;
+    end
+    $display("STATUS 3 in %0d reads with the core in reset", reads);
+
+    // core released
+    rst_n = 1'b1;
+    since = pclk_cycle;
+    expect_status_settles(32'h3, since, 20);
+    expect_read(FIT_THRESH, 32'h0000_2000);
+    expect_read(FRAMES_DONE, 32'h0);
+
+    // APB reset alone: the reset values go to the running core
+    @(posedge pclk);
+    #(1.0 + random_range(TEST_RANDOM, 0, 800) / 100.0);
+    presetn = 1'b0;
+    #50.0;
+    presetn = 1'b1;
+    since = pclk_cycle;
+    reg_read(STATUS, status, 1'b1);
+    if (status !== 32'h3)
+      fail($sformatf("STATUS %h in the first access after the APB reset, at pclk cycle %0d", status, pclk_cycle - since));
+    $display("STATUS 3 at pclk cycle %0d after the APB reset", pclk_cycle - since);
+    expect_status_settles(status, since, 20);
+    expect_read(FIT_THRESH, THRESH_RESET);
+    check_counters();
+    finishing = 1'b1;
+    $display("BENCH PASS");
+    $finish;
+  endtask
+
   task automatic run_irq_status();
     job_t job;
     logic [31:0] data;
@@ -1515,7 +1575,7 @@
     rst_n = 1'b0;
     expect_read(IRQ_STATUS, 32'h05);
     wait_pclk(8);
-    expect_read(STATUS, 32'h1, 32'h1);
+    expect_read(STATUS, 32'h3);
     expect_read(EVENTS, 32'h17);
     expect_read(IRQ_STATUS, 32'h05);
     #(100.0 + random_range(TEST_RANDOM, 0, 2000) / 10.0);
@@ -1606,6 +1666,7 @@
       "registers": limit_us = 400.0;
       "irq_status": limit_us = 300.0;
       "fit_cutoff": limit_us = 150.0;
+      "config_pending": limit_us = 60.0;
       default: fail($sformatf("unknown test %s", test));
     endcase
     $display("test %s, seed %0d, clk %0.3f ns, pclk phase %0.3f ns", test, seed, period_ns, pclk_phase_ns);
@@ -1620,6 +1681,7 @@
       "mismatch": run_mismatch();
       "irq_status": run_irq_status();
       "fit_cutoff": run_fit_cutoff();
+      "config_pending": run_config_pending();
       default: run_registers();
     endcase
   end
