module ofi_sweep (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  // seed lists of the first sweep
  input  logic         seeds_valid,
  input  logic [127:0] seeds_list,
  output logic         seeds_take,
  // the previous tile's drain, which the first sweep must not pass
  input  logic         drain_reading,
  input  logic [8:0]   drain_words,
  // edge costs
  output logic         edge_rd,
  output logic [7:0]   edge_addr,
  input  logic [31:0]  edge_rdata,
  // list banks
  output logic [3:0]   bank_ce,
  output logic [3:0]   bank_we,
  output logic [31:0]  bank_addr,
  output logic [127:0] bank_wdata,
  input  logic [511:0] bank_rdata,
  // progress of the fourth sweep for the fit
  output logic         banks_free,
  output logic [10:0]  last_passed,
  output logic         last_written,
  output logic         edges_released,
  output logic         done
);

  // assertions start at the first reset, since the state before it is random
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  logic        active;
  logic [1:0]  sweep;
  logic [10:0] next_node;
  logic [1:0]  phase;
  logic        long_slot;
  logic        slot_end;
  logic        read_phase;
  logic        write_phase;
  logic        forward;
  logic [9:0]  next_raster;
  logic        issue;
  logic        busy;
  logic        node_clk;
  logic        read_clk;
  logic        fetch_clk;
  logic        pre_clk;
  logic        cand_clk;
  logic        loop_clk;
  logic        list_clk;
  logic        passed_clk;

  // read stage
  logic         read_valid;
  logic [9:0]   read_raster;
  logic         read_up;
  logic         read_own;
  logic         read_row_start;
  logic         read_last;
  logic         read_backward;
  logic         read_final;
  logic [127:0] read_seeds;
  logic [9:0]   up_raster;

  // fetch stage
  logic         fetch_valid;
  logic [9:0]   fetch_raster;
  logic         fetch_row_start;
  logic [7:0]   fetch_edge;
  logic [127:0] fetch_up;
  logic [127:0] fetch_own;
  logic [79:0]  fetch_bound;
  logic [8:0]   fetch_limit;

  // pre-merge stage
  logic         pre_valid;
  logic [9:0]   pre_raster;
  logic         pre_row_start;
  logic [7:0]   pre_edge;
  logic [127:0] pre_up;
  logic [127:0] pre_own;
  logic [79:0]  pre_bound;
  logic [8:0]   pre_limit;
  logic [127:0] pre_merged;

  // candidate stage
  logic         cand_valid;
  logic [9:0]   cand_raster;
  logic         cand_row_start;
  logic [7:0]   cand_edge;
  logic [127:0] cand_list;
  logic [79:0]  cand_bound;
  logic [8:0]   cand_limit;

  // loop stage
  logic         loop_valid;
  logic [9:0]   loop_raster;
  logic [7:0]   loop_edge;
  logic [127:0] loop_candidates;
  logic [79:0]  loop_bound;
  logic [8:0]   loop_limit;
  logic [127:0] loop_merged;
  logic [127:0] loop_list;

  // write stage
  logic         write_valid;
  logic [9:0]   write_raster;

  // slot timing: reads in the last but one cycle, writes in the last; the
  // fourth sweep has slots of four cycles and leaves the first two to the fit
  assign slot_end = long_slot ? phase == 2'd3 : phase == 2'd1;
  assign read_phase = long_slot ? phase == 2'd2 : phase == 2'd0;
  assign write_phase = slot_end;
  assign banks_free = !active || (long_slot && !phase[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (start || slot_end || !active) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // node order
  assign forward = !sweep[0];
  assign next_raster = forward ? next_node[9:0] : ~next_node[9:0];
  assign issue = active && slot_end && !next_node[10]
              && (sweep != 2'd0 || (seeds_valid && (!drain_reading || {1'b0, next_node[9:2]} < drain_words)))
              && (next_node != 11'd0 || !busy);
  assign seeds_take = issue && sweep == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      sweep <= '0;
      long_slot <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      sweep <= '0;
      long_slot <= 1'b0;
    end else if (done) begin
      active <= 1'b0;
      long_slot <= 1'b0;
    end else if (issue) begin
      if (next_node == 11'd1023 && sweep != 2'd3) begin
        sweep <= sweep + 2'd1;
        long_slot <= sweep == 2'd2;
      end
    end
  end

  // the gates are also open in reset, so registers keep their load condition
  ofi_icg u_gate_node (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (start || (!done && issue)),
    .test_en (scan_en),
    .gclk    (node_clk)
  );

  always_ff @(posedge node_clk) begin
    if (!rst_n) begin
      next_node <= '0;
    end else if (start) begin
      next_node <= '0;
    end else if (!done && issue) begin
      if (next_node == 11'd1023 && sweep != 2'd3) begin
        next_node <= '0;
      end else begin
        next_node <= next_node + 11'd1;
      end
    end
  end

  // a new sweep reads its first node's own list after the last write
  assign busy = read_valid || fetch_valid || pre_valid || cand_valid || loop_valid;
  assign done = active && sweep == 2'd3 && next_node[10] && slot_end && !busy && !write_valid;

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (start) begin
      read_valid <= 1'b0;
    end else if (slot_end) begin
      read_valid <= issue;
    end
  end

  ofi_icg u_gate_read (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (issue),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (issue) begin
      read_raster <= next_raster;
      read_up <= forward ? next_raster[9:5] != 5'd0 : next_raster[9:5] != 5'd31;
      read_own <= sweep != 2'd0;
      read_row_start <= forward ? next_raster[4:0] == 5'd0 : next_raster[4:0] == 5'd31;
      read_last <= sweep == 2'd3;
      read_backward <= sweep[0];
      read_final <= sweep == 2'd3 && next_node[9:0] == 10'd1023;
      read_seeds <= seeds_list;
    end
  end

  assign up_raster = read_backward ? read_raster + 10'd32 : read_raster - 10'd32;

  always_comb begin
    bank_ce = '0;
    bank_we = '0;
    bank_addr = '0;
    if (read_valid && read_phase) begin
      if (read_own) begin
        bank_ce[read_raster[6:5]] = 1'b1;
        for (int bank = 0; bank < 4; bank++) begin
          if (read_raster[6:5] == 2'(bank)) begin
            bank_addr[8*bank +: 8] = {read_raster[9:7], read_raster[4:0]};
          end
        end
      end
      if (read_up) begin
        bank_ce[up_raster[6:5]] = 1'b1;
        for (int bank = 0; bank < 4; bank++) begin
          if (up_raster[6:5] == 2'(bank)) begin
            bank_addr[8*bank +: 8] = {up_raster[9:7], up_raster[4:0]};
          end
        end
      end
    end
    if (write_valid && write_phase) begin
      bank_ce[write_raster[6:5]] = 1'b1;
      bank_we[write_raster[6:5]] = 1'b1;
      for (int bank = 0; bank < 4; bank++) begin
        if (write_raster[6:5] == 2'(bank)) begin
          bank_addr[8*bank +: 8] = {write_raster[9:7], write_raster[4:0]};
        end
      end
    end
  end

  assign bank_wdata = loop_list;
  assign edge_rd = read_valid && read_phase;
  assign edge_addr = read_raster[9:2];

  // memory data registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      pre_valid <= 1'b0;
      cand_valid <= 1'b0;
      loop_valid <= 1'b0;
    end else if (start) begin
      fetch_valid <= 1'b0;
      pre_valid <= 1'b0;
      cand_valid <= 1'b0;
      loop_valid <= 1'b0;
    end else if (slot_end) begin
      fetch_valid <= read_valid;
      pre_valid <= fetch_valid;
      cand_valid <= pre_valid;
      loop_valid <= cand_valid;
    end
  end

  ofi_icg u_gate_fetch (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (slot_end && read_valid),
    .test_en (scan_en),
    .gclk    (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (slot_end && read_valid) begin
      fetch_raster <= read_raster;
      fetch_row_start <= read_row_start;
      fetch_edge <= edge_rdata[8*read_raster[1:0] +: 8];
      fetch_up <= read_up ? bank_rdata[128*up_raster[6:5] +: 128] : {128{1'b1}};
      fetch_own <= read_own ? bank_rdata[128*read_raster[6:5] +: 128] : read_seeds;
    end
  end

  // bounds of the own list, then the pre-merge over the whole next slot
  ofi_merge_bound u_pre_bound (
    .list_b    (fetch_own),
    .edge_cost (fetch_edge),
    .block_a   (1'b0),
    .bound_b   (fetch_bound),
    .limit_a   (fetch_limit)
  );

  ofi_icg u_gate_pre (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (slot_end && fetch_valid),
    .test_en (scan_en),
    .gclk    (pre_clk)
  );

  always_ff @(posedge pre_clk) begin
    if (slot_end && fetch_valid) begin
      pre_raster <= fetch_raster;
      pre_row_start <= fetch_row_start;
      pre_edge <= fetch_edge;
      pre_up <= fetch_up;
      pre_own <= fetch_own;
      pre_bound <= fetch_bound;
      pre_limit <= fetch_limit;
    end
  end

  ofi_merge u_pre_merge (
    .list_a    (pre_up),
    .edge_cost (pre_edge),
    .limit_a   (pre_limit),
    .list_b    (pre_own),
    .bound_b   (pre_bound),
    .list_out  (pre_merged)
  );

  ofi_icg u_gate_cand (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (slot_end && pre_valid),
    .test_en (scan_en),
    .gclk    (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    if (slot_end && pre_valid) begin
      cand_raster <= pre_raster;
      cand_row_start <= pre_row_start;
      cand_edge <= pre_edge;
      cand_list <= pre_merged;
    end
  end

  // bounds of the candidates, so that the loop starts with its compares; at
  // the start of a row the previous list is left out
  ofi_merge_bound u_loop_bound (
    .list_b    (cand_list),
    .edge_cost (cand_edge),
    .block_a   (cand_row_start),
    .bound_b   (cand_bound),
    .limit_a   (cand_limit)
  );

  ofi_icg u_gate_loop (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (slot_end && cand_valid),
    .test_en (scan_en),
    .gclk    (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (slot_end && cand_valid) begin
      loop_raster <= cand_raster;
      loop_edge <= cand_edge;
      loop_candidates <= cand_list;
      loop_bound <= cand_bound;
      loop_limit <= cand_limit;
    end
  end

  // loop: the list of the previous node, cost added, merged with this node's
  // candidates; loop_list is the only register inside the recursion
  ofi_merge u_loop_merge (
    .list_a    (loop_list),
    .edge_cost (loop_edge),
    .limit_a   (loop_limit),
    .list_b    (loop_candidates),
    .bound_b   (loop_bound),
    .list_out  (loop_merged)
  );

  ofi_icg u_gate_list (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (slot_end && loop_valid),
    .test_en (scan_en),
    .gclk    (list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (slot_end && loop_valid) begin
      loop_list <= loop_merged;
    end
  end

  // write back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (start) begin
      write_valid <= 1'b0;
    end else if (slot_end) begin
      write_valid <= loop_valid;
    end
  end

  always_ff @(posedge list_clk) begin
    if (slot_end && loop_valid) begin
      write_raster <= loop_raster;
    end
  end

  // progress of the fourth sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_written <= 1'b0;
      edges_released <= 1'b0;
    end else begin
      edges_released <= slot_end && read_valid && read_final;
      if (start) begin
        last_written <= 1'b0;
      end else if (done) begin
        last_written <= 1'b1;
      end
    end
  end

  ofi_icg u_gate_passed (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (start || (slot_end && read_valid && read_last)),
    .test_en (scan_en),
    .gclk    (passed_clk)
  );

  always_ff @(posedge passed_clk) begin
    if (!rst_n) begin
      last_passed <= '0;
    end else if (start) begin
      last_passed <= '0;
    end else if (slot_end && read_valid && read_last) begin
      last_passed <= last_passed + 11'd1;
    end
  end

  // node i's inputs are taken at one slot end, its list leaves loop_list at
  // the next, and when node i+1 is taken there (two cycles later in sweeps 1
  // to 3) that list is its merge input
  logic        take;
  assign take = slot_end && cand_valid;

  property loop_next_input;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      take && $past(take, 2) |=> loop_list == $past(loop_merged);
  endproperty
  assert property (loop_next_input);

  // the loop register and its inputs never change on consecutive edges
  property slot_two_cycles;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      slot_end |=> !slot_end;
  endproperty
  assert property (slot_two_cycles);

endmodule
