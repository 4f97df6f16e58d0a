module ofi_seed_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  // seeds of the tile as the load writes them
  input  logic [8:0]   seed_count,
  input  logic         seeds_closed,
  input  logic         seed_write,
  input  logic [9:0]   seed_write_node,
  // read port of the first seed memory
  output logic         seed_rd,
  output logic [7:0]   seed_addr,
  input  logic [33:0]  seed_rdata,
  // seed list of the next node in raster order
  output logic         list_valid,
  output logic [127:0] list_seeds,
  input  logic         list_take
);

  localparam int DEPTH = 4;

  logic        active;
  logic [8:0]  read_pointer;
  logic        fetch_ram;
  logic        fetch_bypass;
  logic        inflight;
  logic        inflight_bypass;
  logic [7:0]  inflight_index;
  logic [9:0]  bypass_node;

  logic [9:0]  queue_node [DEPTH];
  logic [7:0]  queue_index [DEPTH];
  logic [2:0]  queue_count;
  logic        push;
  logic        pop;
  logic [9:0]  head_node;
  logic [7:0]  head_index;
  logic        head_valid;

  logic [10:0] node;
  logic [7:0]  gather [8];
  logic [3:0]  gather_count;
  logic        exhausted;
  logic        complete;
  logic        move;
  logic        head_here;
  logic        head_next;
  logic        head_stale;
  logic        gather_write;
  logic        node_clk;
  logic        count_clk;
  logic        list_clk;

  // fetch from the memory, or from the write port when the reader has caught up
  always_comb begin
    fetch_ram = 1'b0;
    fetch_bypass = 1'b0;
    if (active && ({1'b0, queue_count} + {3'b0, inflight}) < 4'(DEPTH)) begin
      if (read_pointer < seed_count && !seed_write) begin
        fetch_ram = 1'b1;
      end else if (read_pointer == seed_count && seed_write) begin
        fetch_bypass = 1'b1;
      end
    end
  end

  assign seed_rd = fetch_ram;
  assign seed_addr = read_pointer[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      inflight <= 1'b0;
      inflight_bypass <= 1'b0;
    end else begin
      if (start) begin
        read_pointer <= '0;
      end else if (fetch_ram || fetch_bypass) begin
        read_pointer <= read_pointer + 9'd1;
      end
      inflight <= (fetch_ram || fetch_bypass) && !start;
      inflight_bypass <= fetch_bypass;
    end
  end

  always_ff @(posedge clk) begin
    inflight_index <= read_pointer[7:0];
    bypass_node <= seed_write_node;
  end

  // queue of fetched seeds
  assign push = inflight;
  assign head_valid = queue_count != 3'd0;
  assign head_node = queue_node[0];
  assign head_index = queue_index[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (start) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {2'b0, push} - {2'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (pop) begin
        if (k < DEPTH - 1) begin
          queue_node[k] <= queue_node[k+1];
          queue_index[k] <= queue_index[k+1];
        end
        if (push && 3'(k) == queue_count - 3'd1) begin
          queue_node[k] <= inflight_bypass ? bypass_node : seed_rdata[9:0];
          queue_index[k] <= inflight_index;
        end
      end else if (push && 3'(k) == queue_count) begin
        queue_node[k] <= inflight_bypass ? bypass_node : seed_rdata[9:0];
        queue_index[k] <= inflight_index;
      end
    end
  end

  // gather the seeds of one node, the first eight by index
  assign exhausted = seeds_closed && read_pointer == seed_count && !inflight && !head_valid;
  assign head_here = head_valid && {1'b0, head_node} == node;
  assign head_next = head_valid && {1'b0, head_node} == node + 11'd1;
  assign head_stale = head_valid && {1'b0, head_node} < node;
  assign complete = active && (exhausted || (head_valid && {1'b0, head_node} > node));
  assign move = complete && (!list_valid || list_take);
  assign pop = (move && head_next) || (!complete && (head_here || head_stale));

  assign gather_write = head_here && gather_count != 4'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      list_valid <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      list_valid <= 1'b0;
    end else begin
      if (list_take) begin
        list_valid <= 1'b0;
      end
      if (move) begin
        list_valid <= 1'b1;
        if (node == 11'd1023) begin
          active <= 1'b0;
        end
      end
    end
  end

  // the gates are also open in reset, so registers keep their load condition
  ofi_icg u_gate_node (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (start || move),
    .test_en (scan_en),
    .gclk    (node_clk)
  );

  always_ff @(posedge node_clk) begin
    if (!rst_n) begin
      node <= '0;
    end else if (start) begin
      node <= '0;
    end else if (move) begin
      node <= node + 11'd1;
    end
  end

  ofi_icg u_gate_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (start || move || gather_write),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      gather_count <= '0;
    end else if (start) begin
      gather_count <= '0;
    end else if (move) begin
      gather_count <= {3'b0, head_next};
    end else if (gather_write) begin
      gather_count <= gather_count + 4'd1;
    end
  end

  ofi_icg u_gate_list (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (move),
    .test_en (scan_en),
    .gclk    (list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (move) begin
      for (int k = 0; k < 8; k++) begin
        list_seeds[16*k +: 16] <= 4'(k) < gather_count ? {8'h00, gather[k]} : 16'hffff;
      end
    end
  end

  // slot 0 also takes the head with a move
  for (genvar k = 0; k < 8; k++) begin : g_gather
    logic       load;
    logic       slot_clk;
    logic [7:0] index_q;

    assign load = (k == 0 && move) || (!move && gather_write && gather_count[2:0] == 3'(k));

    ofi_icg u_gate_slot (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (load),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (load) begin
        index_q <= head_index;
      end
    end

    assign gather[k] = index_q;
  end

endmodule
