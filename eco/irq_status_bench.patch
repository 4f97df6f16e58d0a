--- a/tb/ofi_tb.sv
+++ b/tb/ofi_tb.sv
@@ -22,6 +22,7 @@
   localparam logic [11:0] STATUS = 12'h010;
   localparam logic [11:0] EVENTS = 12'h014;
   localparam logic [11:0] IRQ_ENABLE = 12'h018;
+  localparam logic [11:0] IRQ_STATUS = 12'h01C;
   localparam logic [11:0] ZERO_NODES = 12'h020;
   localparam logic [11:0] FALLBACK_NODES = 12'h024;
   localparam logic [11:0] FRAMES_DONE = 12'h028;
@@ -702,6 +703,14 @@
 
   // APB master
 
+  // irq is registered at the edge that samples IRQ_STATUS, so both agree throughout the access phase
+  task automatic check_irq_status(input logic [31:0] data, input logic level);
+    if (data[31:5] !== 27'h0) fail($sformatf("IRQ_STATUS reads %h with unused bits set", data));
+    if (level !== |data[4:0]) fail($sformatf("irq %b in the access phase of an IRQ_STATUS read of %h", level, data));
+    if (presetn && apb_high_edges >= 4 && (data[4:0] & ~shadow_irq_enable) != 0)
+      fail($sformatf("IRQ_STATUS %h has bits outside IRQ_ENABLE %b", data, shadow_irq_enable));
+  endtask
+
   task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                               output logic [31:0] rdata, output bit error, output int waits, input bit at_once = 1'b0);
     while (apb_busy) @(posedge pclk);
@@ -727,6 +736,7 @@
     end
     rdata = apb_prdata;
     error = apb_pslverr;
+    if (!write && address[11:2] == IRQ_STATUS[11:2]) check_irq_status(rdata, irq);
     last_activity = clk_cycle;
     #SKEW;
     apb_psel = 1'b0;
@@ -792,9 +802,10 @@
     end
   endtask
 
-  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = 32'hFFFF_FFFF);
+  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = 32'hFFFF_FFFF,
+                             input bit at_once = 1'b0);
     logic [31:0] data;
-    reg_read(address, data);
+    reg_read(address, data, at_once);
     if ((data & mask) !== (value & mask))
       fail($sformatf("register 0x%03h reads %h, expected %h (mask %h)", address, data, value, mask));
   endtask
@@ -927,6 +938,18 @@
     end
   endtask
 
+  // IRQ_STATUS between two reads of EVENTS, while events may still arrive
+  task automatic expect_irq_status();
+    logic [31:0] earlier;
+    logic [31:0] status;
+    logic [31:0] later;
+    reg_read(EVENTS, earlier);
+    reg_read(IRQ_STATUS, status);
+    reg_read(EVENTS, later);
+    if ((earlier[4:0] & shadow_irq_enable & ~status[4:0]) != 0 || (status[4:0] & ~later[4:0]) != 0)
+      fail($sformatf("IRQ_STATUS %h between EVENTS %h and %h with IRQ_ENABLE %b", status, earlier, later, shadow_irq_enable));
+  endtask
+
   task automatic core_reset(input real length_ns);
     rst_n = 1'b0;
     #(length_ns);
@@ -1128,6 +1151,7 @@
     expect_read(FRAME_SIZE, SIZE_RESET);
     expect_read(TILE_GRID, GRID_RESET);
     expect_read(IRQ_ENABLE, 32'h0);
+    expect_read(IRQ_STATUS, 32'h0);
     expect_read(STATUS, 32'h0, 32'hFFFF_FFFD);
     if (irq !== 1'b0) fail("irq high after the APB reset");
     expect_events(5'b10000, 5'b00001);
@@ -1141,14 +1165,16 @@
     config_auto = 1'b1;
     reg_write(IRQ_ENABLE, 32'h1 << FRAMING);
     expect_irq(1'b1, 3);
+    expect_read(IRQ_STATUS, 32'h1 << FRAMING);
     reg_write(EVENTS, 32'h1 << FRAMING);
     expect_irq(1'b0, 3);
+    expect_read(IRQ_STATUS, 32'h0);
     reg_write(IRQ_ENABLE, 32'h0);
     finish_run();
   endtask
 
   // The sweep has one entry for each reset kind and each pclk cycle of a configuration transfer.
-  // Run n of the five takes entries n-1, n+4, n+9 and so on, so that no run outlasts the workload.
+  // Run n of the four takes entries n-1, n+3, n+7 and so on.
   task automatic run_min_reset();
     realtime start;
     int transfer;
@@ -1170,7 +1196,7 @@
     fraction = random_range(TEST_RANDOM, 0, 999) / 100.0;
     $display("configuration transfer about %0d pclk cycles, %0d sweep entries, offset %0.2f ns", transfer, entries, fraction);
 
-    for (int entry = (seed - 1) % 5; entry < entries; entry += 5) begin
+    for (int entry = (seed - 1) % 4; entry < entries; entry += 4) begin
       point = entry / 3;
       kind = entry % 3;
       $display("reset %s in cycle %0d of the transfer", kind == 0 ? "rst_n" : kind == 1 ? "presetn" : "rst_n and presetn", point);
@@ -1216,6 +1242,7 @@
       end else begin
         expect_read(TILE_GRID, info[7][GRID]);
       end
+      expect_irq_status();
       config_auto = 1'b1;
 
       // a working frame after the reset
@@ -1287,7 +1314,7 @@
 
   task automatic run_registers();
     logic [31:0] value;
-    logic [11:0] unmapped [6] = '{12'h01C, 12'h030, 12'h03C, 12'h100, 12'h7FC, 12'hFFC};
+    logic [11:0] unmapped [5] = '{12'h030, 12'h03C, 12'h100, 12'h7FC, 12'hFFC};
 
     // APB released, core held in reset
     config_auto = 1'b0;
@@ -1305,6 +1332,7 @@
     expect_read(TILE_GRID, GRID_RESET);
     expect_read(EVENTS, 32'h0);
     expect_read(IRQ_ENABLE, 32'h0);
+    expect_read(IRQ_STATUS, 32'h0);
 
     // read-write fields
     reg_write(FIT_THRESH, 32'hA5C3_5A3C);
@@ -1331,6 +1359,9 @@
     expect_read(STATUS, 32'h1, 32'hFFFF_FFFD);
     reg_write(EVENTS, 32'hFFFF_FFFF);
     expect_read(EVENTS, 32'h0);
+    reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
+    expect_read(IRQ_STATUS, 32'h0);
+    expect_read(IRQ_ENABLE, 32'h0);
     reg_write(FRAMES_DONE, 32'h1234_5678);
     reg_write(ZERO_NODES, 32'h1234_5678);
 
@@ -1375,19 +1406,24 @@
     reg_write(IRQ_ENABLE, (32'h1 << SEED_MISMATCH) | (32'h1 << STREAM_DROP) | (32'h1 << FRAMING));
     wait_pclk(3);
     if (irq !== 1'b0) fail("irq high for events that are not set");
+    expect_read(IRQ_STATUS, 32'h0);
     reg_write(IRQ_ENABLE, 32'h1 << ZERO_WEIGHT);
     expect_irq(info[1][ZEROS] != 0, 3);
+    expect_read(IRQ_STATUS, 32'(info[1][ZEROS] != 0) << ZERO_WEIGHT);
     reg_write(EVENTS, 32'h1 << ZERO_WEIGHT);
     expect_irq(1'b0, 3);
     expect_events(5'b00100, 5'b11011);
     reg_write(IRQ_ENABLE, 32'h1 << FRAME_DONE);
     expect_irq(1'b1, 3);
+    expect_read(IRQ_STATUS, 32'h1 << FRAME_DONE);
     reg_write(IRQ_ENABLE, 32'h0);
     expect_irq(1'b0, 3);
     reg_write(IRQ_ENABLE, 32'h1F);
     expect_irq(1'b1, 3);
+    expect_read(IRQ_STATUS, 32'h1 << FRAME_DONE);
     reg_write(EVENTS, 32'h1 << FRAME_DONE);
     expect_irq(1'b0, 3);
+    expect_read(IRQ_STATUS, 32'h0);
     reg_write(IRQ_ENABLE, 32'h0);
 
     // the other order, with a random gap
@@ -1400,6 +1436,124 @@
     finish_run();
   endtask
 
+  task automatic run_irq_status();
+    job_t job;
+    logic [31:0] data;
+    logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'h0, 32'h0000_0009};
+    logic [4:0] events;
+    logic [4:0] enable;
+    int beats;
+    int first;
+    int polls;
+    start_up();
+    events_allowed = 5'b11111;
+    expect_read(IRQ_STATUS, 32'h0);
+
+    // a patched tile index and a misplaced tlast, with the frame's last beat held at m_flow
+    reg_write(IRQ_ENABLE, 32'h1 << FRAME_DONE);
+    job = frame_job(6, 1);
+    job.tlast_patch = 1;
+    push_edge(job);
+    job = frame_job(6, 1);
+    job.index_patch = 2;
+    push_seed(job);
+    flow_last_hold_end = 1000;
+    while (!all_delivered() && !(flow_last_hold_end > 0 && flow_last_hold_end <= 900)) @(posedge clk);
+    if (all_delivered()) fail("last beat delivered without the 1000-cycle hold");
+    expect_events(5'b10001, 5'b00100);
+    expect_read(IRQ_STATUS, 32'h0);
+    if (flow_last_hold_end == 0) fail("hold on the last beat ended before IRQ_STATUS was read");
+
+    // FRAME_DONE arrives between two reads
+    polls = 0;
+    do begin
+      reg_read(IRQ_STATUS, data);
+      polls++;
+      if (polls > 200) fail("FRAME_DONE never reaches IRQ_STATUS");
+    end while (data == 32'h0);
+    if (data !== 32'h1 << FRAME_DONE) fail($sformatf("IRQ_STATUS %h once the frame is done", data));
+    wait_delivered();
+    wait_pclk(50);
+    expect_read(EVENTS, 32'h17);
+
+    // core reset alone in mid-frame: EVENTS and IRQ_ENABLE keep their values
+    enable = 5'b01101;
+    reg_write(IRQ_ENABLE, enable);
+    expect_read(IRQ_STATUS, 32'h05, 32'hFFFF_FFFF, 1'b1);
+    first = edge_job_count;
+    beats = edge_beats_taken;
+    push_frame(7, 2);
+    push_frame(7, 3);
+    while (edge_beats_taken < beats + 20) @(posedge clk);
+    #(random_range(TEST_RANDOM, 0, 10000) / 1000.0);
+    rst_n = 1'b0;
+    expect_read(IRQ_STATUS, 32'h05);
+    wait_pclk(8);
+    expect_read(STATUS, 32'h1, 32'h1);
+    expect_read(EVENTS, 32'h17);
+    expect_read(IRQ_STATUS, 32'h05);
+    #(100.0 + random_range(TEST_RANDOM, 0, 2000) / 10.0);
+    rst_n = 1'b1;
+    expect_irq_status();
+    wait_delivered();
+    if (sync_job != first + 1) fail($sformatf("bench expected the streams to meet at job %0d, not %0d", first + 1, sync_job));
+    wait_pclk(50);
+    expect_read(EVENTS, 32'h1F);
+    expect_read(IRQ_STATUS, 32'h0D);
+
+    // each bit with its enable set and clear, read at once after the write
+    for (int index = 0; index < 5; index++) begin
+      reg_write(IRQ_ENABLE, 32'h1 << index);
+      expect_read(IRQ_STATUS, 32'h1 << index, 32'hFFFF_FFFF, 1'b1);
+      reg_write(IRQ_ENABLE, 32'h1F ^ (32'h1 << index));
+      expect_read(IRQ_STATUS, 32'h1F ^ (32'h1 << index), 32'hFFFF_FFFF, 1'b1);
+    end
+
+    // writes to IRQ_STATUS change nothing, nor start a configuration transfer
+    enable = 5'b10110;
+    reg_write(IRQ_ENABLE, enable);
+    wait_status_clear();
+    foreach (patterns[index]) begin
+      reg_write(index == 2 ? 12'h01E : IRQ_STATUS, patterns[index]);
+      expect_read(STATUS, 32'h0, 32'hFFFF_FFFF, 1'b1);
+      expect_read(EVENTS, 32'h1F);
+      expect_read(IRQ_ENABLE, enable);
+      expect_read(IRQ_STATUS, enable);
+    end
+    expect_read(12'h01F, enable);
+    expect_read(ID, ID_VALUE);
+    expect_read(FIT_THRESH, shadow_thresh);
+    expect_read(FRAME_SIZE, shadow_size);
+    expect_read(TILE_GRID, shadow_grid);
+
+    // clears by write-one, each read at once after its write
+    reg_write(IRQ_ENABLE, 32'h1F);
+    events = 5'b11111;
+    for (int index = 0; index < 5; index++) begin
+      reg_write(EVENTS, 32'h1 << index);
+      events[index] = 1'b0;
+      expect_read(IRQ_STATUS, events, 32'hFFFF_FFFF, 1'b1);
+    end
+    expect_read(EVENTS, 32'h0);
+
+    // an APB reset with IRQ_STATUS set, and a read in the first pclk cycle after it
+    push_frame(7, 4);
+    wait_delivered();
+    wait_pclk(50);
+    expect_read(IRQ_STATUS, 32'h1 << FRAME_DONE);
+    config_auto = 1'b0;
+    presetn = 1'b0;
+    #(50.0 + random_range(TEST_RANDOM, 0, 1500) / 10.0);
+    presetn = 1'b1;
+    reg_read(IRQ_STATUS, data, 1'b1);
+    if (data !== 32'h0) fail($sformatf("IRQ_STATUS %h in the first access after the APB reset", data));
+    expect_read(EVENTS, 32'h0);
+    expect_read(IRQ_ENABLE, 32'h0);
+    config_auto = 1'b1;
+    wait_config_quiet();
+    finish_run();
+  endtask
+
   // main
 
   initial begin : main
@@ -1420,6 +1574,7 @@
       "min_reset": limit_us = 600.0;
       "mismatch": limit_us = 400.0;
       "registers": limit_us = 400.0;
+      "irq_status": limit_us = 300.0;
       default: fail($sformatf("unknown test %s", test));
     endcase
     $display("test %s, seed %0d, clk %0.3f ns, pclk phase %0.3f ns", test, seed, period_ns, pclk_phase_ns);
@@ -1432,6 +1587,7 @@
       "apb_reset": run_apb_reset();
       "min_reset": run_min_reset();
       "mismatch": run_mismatch();
+      "irq_status": run_irq_status();
       default: run_registers();
     endcase
   end
