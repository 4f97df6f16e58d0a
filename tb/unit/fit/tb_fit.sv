module tb_fit;

  localparam int MAX_GROUPS = 256;
  localparam int MAX_NODES = 8192;

  logic         clk;
  logic         rst_n;
  logic [31:0]  thresh;
  logic         node_valid;
  logic         node_ready;
  logic [9:0]   node_index;
  logic [127:0] node_list;
  logic         seed_rd;
  logic [7:0]   seed_addr;
  logic [33:0]  seed_rdata;
  logic         res_valid;
  logic         res_ready;
  logic [9:0]   res_index;
  logic [31:0]  res_data;
  logic         res_zero;
  logic         res_fallback;

  logic         load;
  logic [7:0]   load_addr;
  logic [33:0]  load_data;

  logic [51:0]  groups [MAX_GROUPS];
  logic [33:0]  seeds [MAX_GROUPS * 256];
  logic [139:0] nodes [MAX_NODES];
  logic [43:0]  expect_word [MAX_NODES];
  logic [31:0]  info [2];

  int group_count;
  int node_count;
  int sent;
  int received;
  int group_end;
  int passed;
  int failed;
  int cycle;
  int last_accept;
  int accept_cycle [MAX_NODES];
  int latency_min;
  int latency_max;
  int idle_cycles;
  int offered;
  int stall;
  int full_queue;
  bit full_rate;
  string folder;

  ofi_fit u_fit (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cfg_fit_thresh (thresh),
    .node_valid     (node_valid),
    .node_ready     (node_ready),
    .node_index     (node_index),
    .node_list      (node_list),
    .seed_rd        (seed_rd),
    .seed_addr      (seed_addr),
    .seed_rdata     (seed_rdata),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_index      (res_index),
    .res_data       (res_data),
    .res_zero       (res_zero),
    .res_fallback   (res_fallback)
  );

  // seeds are written by the bench between groups
  ofi_ram_256x34 u_seeds (
    .clk     (clk),
    .scan_en (1'b0),
    .ce      (load | seed_rd),
    .we      (load),
    .addr    (load ? load_addr : seed_addr),
    .wdata   (load_data),
    .rdata   (seed_rdata)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // checks at the clock edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    idle_cycles <= idle_cycles + 1;
    if (rst_n) begin
      if (load && seed_rd) begin
        $error("seed read while the bench writes seeds");
        failed = failed + 1;
      end
      if ($isunknown({node_ready, res_valid, seed_rd})) begin
        $error("unknown handshake at cycle %0d", cycle);
        failed = failed + 1;
      end
      if (node_valid && !node_ready && u_fit.in_flight == 3'd5) begin
        full_queue = full_queue + 1;
      end
      if (node_valid && node_ready) begin
        if (full_rate && last_accept >= 0 && cycle - last_accept != 8) begin
          $error("node %0d taken %0d cycles after the previous one at full rate", sent, cycle - last_accept);
          failed = failed + 1;
        end
        last_accept = cycle;
        accept_cycle[sent] = cycle;
        sent = sent + 1;
        idle_cycles <= 0;
      end
      if (res_valid && res_ready) begin
        if (received >= sent) begin
          $error("result without a node");
          failed = failed + 1;
        end else if ({res_fallback, res_zero, res_index, res_data} !== expect_word[received]) begin
          $error("node %0d index %03x: got u %0d v %0d zero %0d fallback %0d, expected u %0d v %0d zero %0d fallback %0d",
                 received, res_index, $signed(res_data[15:0]), $signed(res_data[31:16]), res_zero, res_fallback,
                 $signed(expect_word[received][15:0]), $signed(expect_word[received][31:16]),
                 expect_word[received][42], expect_word[received][43]);
          failed = failed + 1;
        end else begin
          passed = passed + 1;
        end
        if (full_rate) begin
          if (latency_min < 0 || cycle - accept_cycle[received] < latency_min) latency_min = cycle - accept_cycle[received];
          if (cycle - accept_cycle[received] > latency_max) latency_max = cycle - accept_cycle[received];
        end
        received = received + 1;
        idle_cycles <= 0;
      end
    end
  end

  // stimulus away from the clock edge
  always @(negedge clk) begin
    if (!rst_n || load) begin
      node_valid <= 1'b0;
      res_ready <= 1'b0;
    end else begin
      if (!(node_valid && offered == sent)) begin
        node_valid <= (sent < group_end) && (full_rate || ($urandom_range(7) != 0));
      end
      offered <= sent;
      node_index <= nodes[sent][137:128];
      node_list <= nodes[sent][127:0];
      // short and long stalls of the result side fill the queue
      if (full_rate) begin
        res_ready <= 1'b1;
      end else if (stall != 0) begin
        stall <= stall - 1;
        res_ready <= 1'b0;
      end else if (res_ready) begin
        res_ready <= ($urandom_range(15) != 0);
        if ($urandom_range(63) == 0) begin
          stall <= $urandom_range(120, 40);
        end
      end else begin
        res_ready <= ($urandom_range(3) == 0);
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/fit/vectors";
    end
    $readmemh({folder, "/info.hex"}, info);
    group_count = info[0];
    node_count = info[1];
    if (group_count == 0 || group_count > MAX_GROUPS || node_count > MAX_NODES) begin
      $fatal(1, "bad vector set in %s", folder);
    end
    $readmemh({folder, "/groups.hex"}, groups, 0, group_count - 1);
    $readmemh({folder, "/seeds.hex"}, seeds, 0, group_count * 256 - 1);
    $readmemh({folder, "/nodes.hex"}, nodes, 0, node_count - 1);
    $readmemh({folder, "/expect.hex"}, expect_word, 0, node_count - 1);

    rst_n = 1'b0;
    load = 1'b0;
    load_addr = '0;
    load_data = '0;
    thresh = '0;
    sent = 0;
    received = 0;
    group_end = 0;
    passed = 0;
    failed = 0;
    cycle = 0;
    last_accept = -1;
    latency_min = -1;
    latency_max = 0;
    full_rate = 1'b0;
    stall = 0;
    full_queue = 0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;

    for (int g = 0; g < group_count; g++) begin
      wait (received == sent);
      @(negedge clk);
      load = 1'b1;
      for (int a = 0; a < 256; a++) begin
        load_addr = 8'(a);
        load_data = seeds[g * 256 + a];
        @(negedge clk);
      end
      load = 1'b0;
      thresh = groups[g][47:16];
      full_rate = groups[g][48];
      last_accept = -1;
      group_end = sent + int'(groups[g][15:0]);
      wait (sent == group_end);
    end
    wait (received == sent);
    repeat (10) @(posedge clk);
    if (res_valid) begin
      $error("result left over");
      failed = failed + 1;
    end
    $display("fit: %0d groups, full-rate latency %0d to %0d cycles, %0d cycles held by a full queue",
             group_count, latency_min, latency_max, full_queue);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != node_count) begin
      $display("BENCH FAIL");
      $fatal(1, "fit bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    forever begin
      @(posedge clk);
      if (idle_cycles > 5000) begin
        $fatal(1, "no progress for 5000 cycles at %0d sent, %0d received", sent, received);
      end
    end
  end

endmodule
