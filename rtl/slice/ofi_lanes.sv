module ofi_lanes #(
  parameter int FIT_LANES = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic [31:0]            tile_thresh,
  // progress of the fourth sweep
  input  logic                   banks_free,
  input  logic [10:0]            last_passed,
  input  logic                   last_written,
  // list banks
  output logic [3:0]             bank_ce,
  output logic [3:0]             bank_we,
  output logic [7:0]             bank_addr,
  output logic [127:0]           bank_wdata,
  input  logic [511:0]           bank_rdata,
  // seed memories, one a lane
  output logic [FIT_LANES-1:0]   seed_rd,
  output logic [8*FIT_LANES-1:0] seed_addr,
  input  logic [34*FIT_LANES-1:0] seed_rdata,
  // status
  output logic                   st_zero_node,
  output logic                   st_fallback_node,
  output logic                   done
);

  logic [10:0]  fetch_node;
  logic [9:0]   fetch_raster;
  logic         fetch;
  logic         fetch_wait;
  logic [1:0]   fetch_bank;
  logic         fetch_lane;
  logic [1:0]   wait_bank;
  logic [9:0]   wait_raster;
  logic         wait_lane;
  logic [FIT_LANES-1:0]   held_valid;
  logic [128*FIT_LANES-1:0] held_list;
  logic [10*FIT_LANES-1:0]  held_index;
  logic         lane_free;

  logic [10:0]  result_count;
  logic         result_lane;
  logic         result_take;
  logic [9:0]   result_index;
  logic [31:0]  result_data;
  logic         result_zero;
  logic         result_fallback;
  logic         store_valid;
  logic [9:0]   store_index;
  logic [31:0]  store_data [4];
  logic         store;
  logic         node_clk;
  logic         wait_clk;
  logic         count_clk;
  logic         index_clk;

  logic [FIT_LANES-1:0]    node_valid;
  logic [FIT_LANES-1:0]    node_ready;
  logic [FIT_LANES-1:0]    res_valid;
  logic [FIT_LANES-1:0]    res_ready;
  logic [10*FIT_LANES-1:0] res_index;
  logic [32*FIT_LANES-1:0] res_data;
  logic [FIT_LANES-1:0]    res_zero;
  logic [FIT_LANES-1:0]    res_fallback;

  // a node is read once the sweep has read it as the upper neighbour of the
  // node one row on, or once the sweep has written everything
  assign fetch_raster = ~fetch_node[9:0];
  assign fetch_bank = fetch_raster[6:5];
  assign store = store_valid && banks_free;
  assign fetch = banks_free && !store && !fetch_node[10] && lane_free && !fetch_wait
              && (fetch_node + 11'd32 < last_passed || last_written);

  always_comb begin
    bank_ce = '0;
    bank_we = '0;
    bank_addr = '0;
    if (store) begin
      bank_ce[store_index[6:5]] = 1'b1;
      bank_we[store_index[6:5]] = 1'b1;
      bank_addr = {store_index[9:7], store_index[4:0]};
    end else if (fetch) begin
      bank_ce[fetch_bank] = 1'b1;
      bank_addr = {fetch_raster[9:7], fetch_raster[4:0]};
    end
  end

  assign bank_wdata = {store_data[3], store_data[2], store_data[1], store_data[0]};

  // each lane has its own holding register, because the lanes may take
  // nodes in the same cycle
  always_comb begin
    lane_free = 1'b0;
    for (int lane = 0; lane < FIT_LANES; lane++) begin
      if (fetch_lane == 1'(lane)) begin
        lane_free = !held_valid[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_wait <= 1'b0;
      fetch_lane <= 1'b0;
    end else if (start) begin
      fetch_wait <= 1'b0;
      fetch_lane <= 1'b0;
    end else begin
      fetch_wait <= fetch;
      if (fetch) begin
        fetch_lane <= FIT_LANES == 2 ? !fetch_lane : 1'b0;
      end
    end
  end

  // the gates are also open in reset, so registers keep their load condition
  ofi_icg u_gate_node (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (start || fetch),
    .test_en (scan_en),
    .gclk    (node_clk)
  );

  always_ff @(posedge node_clk) begin
    if (!rst_n) begin
      fetch_node <= '0;
    end else if (start) begin
      fetch_node <= '0;
    end else if (fetch) begin
      fetch_node <= fetch_node + 11'd1;
    end
  end

  ofi_icg u_gate_wait (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (fetch),
    .test_en (scan_en),
    .gclk    (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    if (fetch) begin
      wait_bank <= fetch_bank;
      wait_raster <= fetch_raster;
      wait_lane <= fetch_lane;
    end
  end

  // fit lanes, nodes alternating between them
  for (genvar lane = 0; lane < FIT_LANES; lane++) begin : g_lane
    logic fill;
    logic held_clk;

    assign fill = fetch_wait && wait_lane == 1'(lane);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid[lane] <= 1'b0;
      end else if (start) begin
        held_valid[lane] <= 1'b0;
      end else if (fill) begin
        held_valid[lane] <= 1'b1;
      end else if (node_ready[lane]) begin
        held_valid[lane] <= 1'b0;
      end
    end

    ofi_icg u_gate_held (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (fill),
      .test_en (scan_en),
      .gclk    (held_clk)
    );

    always_ff @(posedge held_clk) begin
      if (fill) begin
        held_list[128*lane +: 128] <= bank_rdata[128*wait_bank +: 128];
        held_index[10*lane +: 10] <= wait_raster;
      end
    end

    assign node_valid[lane] = held_valid[lane];
    assign res_ready[lane] = !store_valid && result_lane == 1'(lane);

    ofi_fit u_fit (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .cfg_fit_thresh (tile_thresh),
      .node_valid     (node_valid[lane]),
      .node_ready     (node_ready[lane]),
      .node_index     (held_index[10*lane +: 10]),
      .node_list      (held_list[128*lane +: 128]),
      .seed_rd        (seed_rd[lane]),
      .seed_addr      (seed_addr[8*lane +: 8]),
      .seed_rdata     (seed_rdata[34*lane +: 34]),
      .res_valid      (res_valid[lane]),
      .res_ready      (res_ready[lane]),
      .res_index      (res_index[10*lane +: 10]),
      .res_data       (res_data[32*lane +: 32]),
      .res_zero       (res_zero[lane]),
      .res_fallback   (res_fallback[lane])
    );
  end

  // results in the order the nodes were given out
  always_comb begin
    result_take = 1'b0;
    result_index = '0;
    result_data = '0;
    result_zero = 1'b0;
    result_fallback = 1'b0;
    for (int lane = 0; lane < FIT_LANES; lane++) begin
      if (result_lane == 1'(lane)) begin
        result_take = res_valid[lane] && res_ready[lane];
        result_index = res_index[10*lane +: 10];
        result_data = res_data[32*lane +: 32];
        result_zero = res_zero[lane];
        result_fallback = res_fallback[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_lane <= 1'b0;
      store_valid <= 1'b0;
      st_zero_node <= 1'b0;
      st_fallback_node <= 1'b0;
      done <= 1'b0;
    end else begin
      st_zero_node <= result_take && result_zero;
      st_fallback_node <= result_take && result_fallback;
      done <= store && result_count == 11'd1024;
      if (start) begin
        result_lane <= 1'b0;
        store_valid <= 1'b0;
      end else begin
        if (result_take) begin
          result_lane <= FIT_LANES == 2 ? !result_lane : 1'b0;
          store_valid <= result_index[1:0] == 2'd0;
        end else if (store) begin
          store_valid <= 1'b0;
        end
      end
    end
  end

  ofi_icg u_gate_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (start || result_take),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      result_count <= '0;
    end else if (start) begin
      result_count <= '0;
    end else if (result_take) begin
      result_count <= result_count + 11'd1;
    end
  end

  // four results to a word, node 4q+k in bits 32k+31:32k, written over the
  // list of node 4q once the last of them (node 4q) is out
  ofi_icg u_gate_index (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (result_take),
    .test_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (result_take) begin
      store_index <= result_index;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_store
    logic        load;
    logic        word_clk;
    logic [31:0] word_q;

    assign load = result_take && result_index[1:0] == 2'(slot);

    ofi_icg u_gate_word (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (load),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (load) begin
        word_q <= result_data;
      end
    end

    assign store_data[slot] = word_q;
  end

endmodule
