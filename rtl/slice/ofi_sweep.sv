module ofi_sweep (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  // seed lists of the first sweep
  input  logic         seeds_valid,
  input  logic [127:0] seeds_list,
  output logic         seeds_take,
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

  // pre-merge stage
  logic         pre_valid;
  logic [9:0]   pre_raster;
  logic         pre_row_start;
  logic [7:0]   pre_edge;
  logic [127:0] pre_up;
  logic [127:0] pre_own;
  logic [127:0] pre_merged;

  // loop stage
  logic         loop_valid;
  logic [9:0]   loop_raster;
  logic         loop_row_start;
  logic [7:0]   loop_edge;
  logic [127:0] loop_candidates;
  logic [127:0] loop_previous;
  logic [127:0] loop_merged;
  logic [127:0] loop_list;

  // write stage
  logic         write_valid;
  logic [9:0]   write_raster;

  // slot timing: reads in the last but one cycle, writes in the last, and a
  // third cycle (phase 0) left to the fit in the fourth sweep
  assign slot_end = long_slot ? phase == 2'd2 : phase == 2'd1;
  assign read_phase = long_slot ? phase == 2'd1 : phase == 2'd0;
  assign write_phase = slot_end;
  assign banks_free = !active || (long_slot && phase == 2'd0);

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
              && (sweep != 2'd0 || seeds_valid)
              && (next_node != 11'd0 || (!read_valid && !pre_valid && !loop_valid));
  assign seeds_take = issue && sweep == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      sweep <= '0;
      next_node <= '0;
      long_slot <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      sweep <= '0;
      next_node <= '0;
      long_slot <= 1'b0;
    end else if (done) begin
      active <= 1'b0;
      long_slot <= 1'b0;
    end else if (issue) begin
      if (next_node == 11'd1023 && sweep != 2'd3) begin
        next_node <= '0;
        sweep <= sweep + 2'd1;
        long_slot <= sweep == 2'd2;
      end else begin
        next_node <= next_node + 11'd1;
      end
    end
  end

  assign done = active && sweep == 2'd3 && next_node[10] && slot_end
             && !read_valid && !pre_valid && !loop_valid && !write_valid;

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

  always_ff @(posedge clk) begin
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
        bank_addr[8*read_raster[6:5] +: 8] = {read_raster[9:7], read_raster[4:0]};
      end
      if (read_up) begin
        bank_ce[up_raster[6:5]] = 1'b1;
        bank_addr[8*up_raster[6:5] +: 8] = {up_raster[9:7], up_raster[4:0]};
      end
    end
    if (write_valid && write_phase) begin
      bank_ce[write_raster[6:5]] = 1'b1;
      bank_we[write_raster[6:5]] = 1'b1;
      bank_addr[8*write_raster[6:5] +: 8] = {write_raster[9:7], write_raster[4:0]};
    end
  end

  assign bank_wdata = loop_list;
  assign edge_rd = read_valid && read_phase;
  assign edge_addr = read_raster[9:2];

  // memory data registered, then the pre-merge over the whole next slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_valid <= 1'b0;
    end else if (start) begin
      pre_valid <= 1'b0;
    end else if (slot_end) begin
      pre_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end && read_valid) begin
      pre_raster <= read_raster;
      pre_row_start <= read_row_start;
      pre_edge <= edge_rdata[8*read_raster[1:0] +: 8];
      pre_up <= read_up ? bank_rdata[128*up_raster[6:5] +: 128] : {128{1'b1}};
      pre_own <= read_own ? bank_rdata[128*read_raster[6:5] +: 128] : read_seeds;
    end
  end

  ofi_merge u_pre_merge (
    .list_a    (pre_up),
    .edge_cost (pre_edge),
    .list_b    (pre_own),
    .list_out  (pre_merged)
  );

  // loop: the list of the previous node, cost added, merged with this node's
  // candidates; loop_list is the only register inside the recursion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_valid <= 1'b0;
    end else if (start) begin
      loop_valid <= 1'b0;
    end else if (slot_end) begin
      loop_valid <= pre_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end && pre_valid) begin
      loop_raster <= pre_raster;
      loop_row_start <= pre_row_start;
      loop_edge <= pre_edge;
      loop_candidates <= pre_merged;
    end
  end

  assign loop_previous = loop_row_start ? {128{1'b1}} : loop_list;

  ofi_merge u_loop_merge (
    .list_a    (loop_previous),
    .edge_cost (loop_edge),
    .list_b    (loop_candidates),
    .list_out  (loop_merged)
  );

  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
    if (slot_end && loop_valid) begin
      write_raster <= loop_raster;
    end
  end

  // progress of the fourth sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_passed <= '0;
      last_written <= 1'b0;
      edges_released <= 1'b0;
    end else begin
      edges_released <= slot_end && read_valid && read_final;
      if (start) begin
        last_passed <= '0;
        last_written <= 1'b0;
      end else begin
        if (slot_end && read_valid && read_last) begin
          last_passed <= last_passed + 11'd1;
        end
        if (done) begin
          last_written <= 1'b1;
        end
      end
    end
  end

  // node i's inputs are taken at one slot end, its list leaves loop_list at
  // the next, and when node i+1 is taken there (two cycles later in sweeps 1
  // to 3) that list is its merge input
  logic take;
  assign take = slot_end && pre_valid;

  property loop_next_input;
    @(posedge clk) disable iff (!rst_n)
      take && $past(take, 2) |=> (loop_row_start || loop_previous == $past(loop_merged));
  endproperty
  assert property (loop_next_input);

  // the loop register and its inputs never change on consecutive edges
  property slot_two_cycles;
    @(posedge clk) disable iff (!rst_n)
      slot_end |=> !slot_end;
  endproperty
  assert property (slot_two_cycles);

endmodule
