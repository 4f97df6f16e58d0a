module tb_slice;

  parameter int FIT_LANES = 1;
  localparam int MAX_TILES = 64;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] dl_data = '0;
  logic         dl_valid = 1'b0;
  logic [1:0]   dl_kind = '0;
  logic         dl_last = 1'b0;
  logic         dl_credit;
  logic [31:0]  cl_data;
  logic         cl_valid;
  logic         cl_last;
  logic         cl_ready = 1'b0;
  logic [31:0]  cfg_fit_thresh = '0;
  logic         st_zero_node;
  logic         st_fallback_node;
  logic [7:0]   scan_out;

  ofi_slice #(
    .FIT_LANES (FIT_LANES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .dl_data          (dl_data),
    .dl_valid         (dl_valid),
    .dl_kind          (dl_kind),
    .dl_last          (dl_last),
    .dl_credit        (dl_credit),
    .cl_data          (cl_data),
    .cl_valid         (cl_valid),
    .cl_last          (cl_last),
    .cl_ready         (cl_ready),
    .cfg_fit_thresh   (cfg_fit_thresh),
    .st_zero_node     (st_zero_node),
    .st_fallback_node (st_fallback_node),
    .scan_en          (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  always #1 clk = ~clk;

  // vectors
  logic [127:0] edge_mem [64*MAX_TILES];
  logic [64:0]  seed_mem [257*MAX_TILES];
  logic [31:0]  info_mem [4*MAX_TILES];
  logic [31:0]  result_mem [1024*MAX_TILES];
  logic [127:0] list_mem [4096*MAX_TILES];
  int           seed_first [MAX_TILES+1];

  string folder;
  int    tiles;
  int    mode;
  int    errors = 0;
  longint cycle = 0;

  // sender state, one beat a cycle at most, like the top's ingress register
  int credits = 0;
  int edge_credits = 0;
  int seed_credits = 0;
  int edge_tile = 0;
  int edge_beat = 0;
  int edge_gap = 4;
  int seed_tile = 0;
  int seed_beat = 0;

  // sweep state
  int sweep_tile = -1;
  int sweep_writes = 0;
  int seeds_bypassed = 0;
  int seeds_read = 0;
  int drain_waits = 0;

  // receiver state
  int     hold_tile = -1;
  int     hold_cycles = 0;
  int     out_tile = 0;
  int     out_node = 0;
  int     zero_count = 0;
  int     fallback_count = 0;
  longint last_done = -1;
  longint worst_interval = 0;
  longint first_done = 0;

  initial begin
    if (!$value$plusargs("vec=%s", folder)) folder = "build/slice/vec";
    if (!$value$plusargs("tiles=%d", tiles)) tiles = 6;
    if (!$value$plusargs("mode=%d", mode)) mode = 0;
    $readmemh({folder, "/edge.hex"}, edge_mem);
    $readmemh({folder, "/seed.hex"}, seed_mem);
    $readmemh({folder, "/info.hex"}, info_mem);
    $readmemh({folder, "/result.hex"}, result_mem);
    $readmemh({folder, "/list.hex"}, list_mem);
    seed_first[0] = 0;
    for (int n = 0; n < tiles; n++) begin
      seed_first[n+1] = seed_first[n] + int'(info_mem[4*n]);
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    logic send_edge;
    logic send_seed;
    cycle <= cycle + 1;
    dl_valid <= 1'b0;
    dl_last <= 1'b0;

    if (!rst_n) begin
      credits = 0;
      edge_credits = out_tile;
      seed_credits = out_tile;
      edge_tile = out_tile;
      edge_beat = 0;
      seed_tile = out_tile;
      seed_beat = 0;
    end

    if (rst_n && dl_credit) begin
      if (credits % 2 == 0) edge_credits = edge_credits + 1;
      else seed_credits = seed_credits + 1;
      credits = credits + 1;
    end

    edge_gap = edge_gap + 1;
    send_edge = edge_tile < tiles && edge_tile < edge_credits && edge_gap >= 4
             && (mode == 1 || mode == 3 || $urandom_range(3) != 0);
    // mode 2 holds a tile's seeds until its first sweep runs, so that the
    // sweep waits for them and reads them back while they are written
    send_seed = !send_edge && seed_tile < tiles && seed_tile < seed_credits
             && (mode == 1 || mode == 3 || $urandom_range(2) != 0)
             && (mode != 2 || seed_tile <= sweep_tile);

    if (send_edge) begin
      dl_valid <= 1'b1;
      dl_kind <= 2'd0;
      dl_data <= edge_mem[64*edge_tile + edge_beat];
      dl_last <= edge_beat == 63;
      if (edge_beat == 0) cfg_fit_thresh <= info_mem[4*edge_tile + 1];
      else cfg_fit_thresh <= $urandom;
      edge_gap = 0;
      edge_beat = edge_beat + 1;
      if (edge_beat == 64) begin
        edge_beat = 0;
        edge_tile = edge_tile + 1;
      end
    end else if (send_seed) begin
      logic [64:0] word;
      word = seed_mem[seed_first[seed_tile] + seed_beat];
      dl_valid <= 1'b1;
      dl_kind <= word[63] ? 2'd2 : 2'd1;
      dl_data <= {64'h0, word[63:0]};
      dl_last <= word[64];
      seed_beat = seed_beat + 1;
      if (seed_beat == int'(info_mem[4*seed_tile])) begin
        seed_beat = 0;
        seed_tile = seed_tile + 1;
      end
    end else begin
      dl_data <= {4{$urandom}};
      dl_kind <= 2'($urandom);
    end

    // in the slow modes every odd tile's drain stops for 2,000 cycles at node
    // 100, so that the next tile's first sweep catches up with it and waits
    if (out_node == 100 && out_tile % 2 == 1 && hold_tile != out_tile) begin
      hold_tile = out_tile;
      hold_cycles = mode == 1 || mode == 3 ? 0 : 2000;
    end
    if (hold_cycles > 0) hold_cycles = hold_cycles - 1;
    cl_ready <= mode == 1 || mode == 3 || (hold_cycles == 0 && ($urandom_range(4) != 0 || (out_node > 500 && out_node < 520)));
  end

  // results and status against the model; a reset drops the tile in flight
  always @(posedge clk) begin
    if (!rst_n) begin
      out_node = 0;
      zero_count = 0;
      fallback_count = 0;
      last_done = -1;
    end else begin
      if (st_zero_node) zero_count = zero_count + 1;
      if (st_fallback_node) fallback_count = fallback_count + 1;
      if (cl_valid && cl_ready) begin
        if (cl_data !== result_mem[1024*out_tile + out_node]) begin
          errors = errors + 1;
          if (errors <= 10) begin
            $display("tile %0d node %0d (x %0d, y %0d): got %08h, expected %08h", out_tile, out_node,
                     out_node % 32, out_node / 32, cl_data, result_mem[1024*out_tile + out_node]);
          end
        end
        if (cl_last !== (out_node == 1023)) begin
          errors = errors + 1;
          $display("tile %0d node %0d: cl_last %b", out_tile, out_node, cl_last);
        end
        out_node = out_node + 1;
        if (out_node == 1024) begin
          if (zero_count != int'(info_mem[4*out_tile + 2]) || fallback_count != int'(info_mem[4*out_tile + 3])) begin
            errors = errors + 1;
            $display("tile %0d: %0d zero-weight and %0d fallback nodes, expected %0d and %0d", out_tile,
                     zero_count, fallback_count, info_mem[4*out_tile + 2], info_mem[4*out_tile + 3]);
          end
          if (last_done >= 0 && cycle - last_done > worst_interval) worst_interval = cycle - last_done;
          if (last_done < 0) first_done = cycle;
          $display("tile %0d done at cycle %0d (%0d since the previous tile), %0d zero-weight, %0d fallback",
                   out_tile, cycle, last_done < 0 ? 0 : cycle - last_done, zero_count, fallback_count);
          last_done = cycle;
          zero_count = 0;
          fallback_count = 0;
          out_node = 0;
          out_tile = out_tile + 1;
        end
      end
    end
  end

  // every list the sweeps write, against the model's lists after each sweep

  always @(posedge clk) begin
    if (!rst_n) begin
      sweep_tile = out_tile - 1;
    end else begin
      if (dut.tile_start) begin
        sweep_tile = sweep_tile + 1;
        sweep_writes = 0;
      end
      if (dut.u_seed_intake.fetch_bypass) seeds_bypassed = seeds_bypassed + 1;
      if (dut.u_seed_intake.fetch_ram) seeds_read = seeds_read + 1;
      if (dut.u_sweep.active && dut.u_sweep.sweep == 2'd0 && dut.u_sweep.slot_end && dut.drain_reading
          && {1'b0, dut.u_sweep.next_node[9:2]} >= dut.drain_words) drain_waits = drain_waits + 1;
      if (dut.u_sweep.write_valid && dut.u_sweep.write_phase) begin
        logic [127:0] expected;
        expected = list_mem[4096*sweep_tile + 1024*(sweep_writes / 1024) + int'(dut.u_sweep.write_raster)];
        if (dut.u_sweep.loop_list !== expected) begin
          errors = errors + 1;
          if (errors <= 10) begin
            $display("tile %0d sweep %0d node %0d: list %032h, expected %032h", sweep_tile,
                     sweep_writes / 1024 + 1, dut.u_sweep.write_raster, dut.u_sweep.loop_list, expected);
          end
        end
        sweep_writes = sweep_writes + 1;
      end
    end
  end

  // mode 3 resets the slice during a drain that overlaps the next tile's
  // first sweep, and again during a fit; the tiles in flight are sent again
  int resets = 0;
  int reset_cycles = 0;

  always @(posedge clk) begin
    if (mode == 3 && (cycle == 30200 || cycle == 54000)) begin
      rst_n <= 1'b0;
      reset_cycles = 4;
      resets = resets + 1;
      $display("reset at cycle %0d, tile %0d node %0d", cycle, out_tile, out_node);
    end else if (reset_cycles > 0) begin
      reset_cycles = reset_cycles - 1;
      if (reset_cycles == 0) rst_n <= 1'b1;
    end
  end

  // end of run
  always @(posedge clk) begin
    if (out_tile == tiles) begin
      $display("tile interval: longest %0d cycles over %0d tiles", worst_interval, tiles);
      $display("seed intake: %0d seeds taken from the write port, %0d read back", seeds_bypassed, seeds_read);
      $display("first sweep: %0d slots waiting for the previous drain", drain_waits);
      if (mode == 3 && resets != 2) begin
        errors = errors + 1;
        $display("%0d resets instead of 2", resets);
      end
      if (mode == 1 && worst_interval > 16500) begin
        errors = errors + 1;
        $display("tile interval over 16,500 cycles");
      end
      if (errors != 0) begin
        $fatal(1, "slice testbench: %0d errors", errors);
      end
      $display("slice testbench: %0d tiles passed", tiles);
      $finish;
    end
    if (cycle > 22000 * (tiles + 1)) begin
      $fatal(1, "slice testbench: time-out at tile %0d node %0d", out_tile, out_node);
    end
  end

endmodule
