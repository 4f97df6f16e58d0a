module ofi_slice #(
  parameter int FIT_LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] dl_data,
  input  logic         dl_valid,
  input  logic [1:0]   dl_kind,
  input  logic         dl_last,
  output logic         dl_credit,
  output logic [31:0]  cl_data,
  output logic         cl_valid,
  output logic         cl_last,
  input  logic         cl_ready,
  input  logic [31:0]  cfg_fit_thresh,
  output logic         st_zero_node,
  output logic         st_fallback_node,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // assertions start at the first reset, since the state before it is random
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  logic         working;
  logic         tile_start;
  logic         fit_done;
  logic         sweep_done;
  logic         edges_released;
  logic         drain_pending;
  logic         drain_start;
  logic         drain_busy;
  logic         drain_reading;
  logic [8:0]   drain_words;

  logic         edges_loaded;
  logic [31:0]  tile_thresh;
  logic [31:0]  fit_thresh;
  logic         thresh_clk;
  logic         edge_load_we;
  logic [7:0]   edge_load_addr;
  logic [31:0]  edge_load_wdata;
  logic         seed_load_we;
  logic [7:0]   seed_load_addr;
  logic [33:0]  seed_load_wdata;
  logic [8:0]   seed_count;
  logic         seeds_closed;

  logic         intake_rd;
  logic [7:0]   intake_addr;
  logic         seeds_valid;
  logic [127:0] seeds_list;
  logic         seeds_take;

  logic         edge_rd;
  logic [7:0]   edge_rd_addr;
  logic [31:0]  edge_rdata;
  logic         edge_ce;
  logic [7:0]   edge_addr;

  logic [3:0]   sweep_ce;
  logic [3:0]   sweep_we;
  logic [31:0]  sweep_addr;
  logic [127:0] sweep_wdata;
  logic         banks_free;
  logic [10:0]  last_passed;
  logic         last_written;

  logic [3:0]   fit_ce;
  logic [3:0]   fit_we;
  logic [7:0]   fit_addr;
  logic [127:0] fit_wdata;

  logic [3:0]   drain_ce;
  logic [7:0]   drain_addr;

  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [7:0]   bank_addr [4];
  logic [127:0] bank_wdata [4];
  logic [511:0] bank_rdata;

  logic [FIT_LANES-1:0]    lane_seed_rd;
  logic [8*FIT_LANES-1:0]  lane_seed_addr;
  logic [34*FIT_LANES-1:0] lane_seed_rdata;

  assign scan_out = '0;

  // tile schedule: sweeps and fit, then the drain, which the next tile's
  // sweeps may overlap once its edge costs are in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      working <= 1'b0;
      drain_pending <= 1'b0;
    end else begin
      if (tile_start) begin
        working <= 1'b1;
      end else if (fit_done) begin
        working <= 1'b0;
      end
      if (fit_done) begin
        drain_pending <= 1'b1;
      end else if (drain_start) begin
        drain_pending <= 1'b0;
      end
    end
  end

  assign tile_start = !working && !drain_pending && edges_loaded;
  assign drain_start = drain_pending && !drain_busy;

  // the gate is also open in reset, so the register keeps its load condition
  ofi_icg u_gate_thresh (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (tile_start),
    .test_en (scan_en),
    .gclk    (thresh_clk)
  );

  always_ff @(posedge thresh_clk) begin
    if (!rst_n) begin
      fit_thresh <= '0;
    end else if (tile_start) begin
      fit_thresh <= tile_thresh;
    end
  end

  // loading
  ofi_load u_load (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .dl_data             (dl_data),
    .dl_valid            (dl_valid),
    .dl_kind             (dl_kind),
    .dl_last             (dl_last),
    .dl_credit           (dl_credit),
    .cfg_fit_thresh      (cfg_fit_thresh),
    .edge_credit_request (edges_released),
    .seed_credit_request (fit_done),
    .edge_we             (edge_load_we),
    .edge_addr           (edge_load_addr),
    .edge_wdata          (edge_load_wdata),
    .seed_we             (seed_load_we),
    .seed_addr           (seed_load_addr),
    .seed_wdata          (seed_load_wdata),
    .seed_count          (seed_count),
    .seeds_closed        (seeds_closed),
    .edges_loaded        (edges_loaded),
    .edges_taken         (tile_start),
    .tile_thresh         (tile_thresh)
  );

  // seeds into the first sweep
  ofi_seed_intake u_seed_intake (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (tile_start),
    .seed_count      (seed_count),
    .seeds_closed    (seeds_closed),
    .seed_write      (seed_load_we),
    .seed_write_node (seed_load_wdata[9:0]),
    .seed_rd         (intake_rd),
    .seed_addr       (intake_addr),
    .seed_rdata      (lane_seed_rdata[33:0]),
    .list_valid      (seeds_valid),
    .list_seeds      (seeds_list),
    .list_take       (seeds_take)
  );

  // sweeps
  ofi_sweep u_sweep (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (tile_start),
    .seeds_valid    (seeds_valid),
    .seeds_list     (seeds_list),
    .seeds_take     (seeds_take),
    .drain_reading  (drain_reading),
    .drain_words    (drain_words),
    .edge_rd        (edge_rd),
    .edge_addr      (edge_rd_addr),
    .edge_rdata     (edge_rdata),
    .bank_ce        (sweep_ce),
    .bank_we        (sweep_we),
    .bank_addr      (sweep_addr),
    .bank_wdata     (sweep_wdata),
    .bank_rdata     (bank_rdata),
    .banks_free     (banks_free),
    .last_passed    (last_passed),
    .last_written   (last_written),
    .edges_released (edges_released),
    .done           (sweep_done)
  );

  // fit lanes and result write-back
  ofi_lanes #(
    .FIT_LANES (FIT_LANES)
  ) u_lanes (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (tile_start),
    .tile_thresh      (fit_thresh),
    .banks_free       (banks_free),
    .last_passed      (last_passed),
    .last_written     (last_written),
    .bank_ce          (fit_ce),
    .bank_we          (fit_we),
    .bank_addr        (fit_addr),
    .bank_wdata       (fit_wdata),
    .bank_rdata       (bank_rdata),
    .seed_rd          (lane_seed_rd),
    .seed_addr        (lane_seed_addr),
    .seed_rdata       (lane_seed_rdata),
    .st_zero_node     (st_zero_node),
    .st_fallback_node (st_fallback_node),
    .done             (fit_done)
  );

  // drain over cl_
  ofi_drain u_drain (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (drain_start),
    .banks_busy (sweep_ce | fit_ce),
    .bank_ce    (drain_ce),
    .bank_addr  (drain_addr),
    .bank_rdata (bank_rdata),
    .words_read (drain_words),
    .reading    (drain_reading),
    .busy       (drain_busy),
    .cl_data    (cl_data),
    .cl_valid   (cl_valid),
    .cl_last    (cl_last),
    .cl_ready   (cl_ready)
  );

  // list banks; the schedule keeps the three users apart
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always_comb begin
      bank_ce[bank] = sweep_ce[bank] | fit_ce[bank] | drain_ce[bank];
      bank_we[bank] = sweep_we[bank] | fit_we[bank];
      if (sweep_ce[bank]) begin
        bank_addr[bank] = sweep_addr[8*bank +: 8];
      end else if (fit_ce[bank]) begin
        bank_addr[bank] = fit_addr;
      end else begin
        bank_addr[bank] = drain_addr;
      end
      bank_wdata[bank] = sweep_we[bank] ? sweep_wdata : fit_wdata;
    end

    ofi_ram_256x128 u_list_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_ce[bank]),
      .we      (bank_we[bank]),
      .addr    (bank_addr[bank]),
      .wdata   (bank_wdata[bank]),
      .rdata   (bank_rdata[128*bank +: 128])
    );

    // checks start once the reset synchroniser gives a known value
    property bank_single_user;
      @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
        $onehot0({sweep_ce[bank], fit_ce[bank], drain_ce[bank]});
    endproperty
    assert property (bank_single_user);
  end

  // edge costs: the load owns the port while a tile comes in
  assign edge_ce = edge_load_we || edge_rd;
  assign edge_addr = edge_rd ? edge_rd_addr : edge_load_addr;

  ofi_ram_256x32 u_edge_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (edge_ce),
    .we      (edge_load_we),
    .addr    (edge_addr),
    .wdata   (edge_load_wdata),
    .rdata   (edge_rdata)
  );

  property edge_port_free;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      !(edge_load_we && edge_rd);
  endproperty
  assert property (edge_port_free);

  // seeds, one copy a lane; lane 0 also feeds the first sweep
  for (genvar lane = 0; lane < FIT_LANES; lane++) begin : g_seed
    logic       seed_ce;
    logic [7:0] seed_addr;

    if (lane == 0) begin : g_first
      assign seed_ce = seed_load_we || intake_rd || lane_seed_rd[lane];
      assign seed_addr = seed_load_we ? seed_load_addr
                       : lane_seed_rd[lane] ? lane_seed_addr[8*lane +: 8]
                       : intake_addr;
    end else begin : g_other
      assign seed_ce = seed_load_we || lane_seed_rd[lane];
      assign seed_addr = seed_load_we ? seed_load_addr : lane_seed_addr[8*lane +: 8];
    end

    ofi_ram_256x34 u_seed_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (seed_ce),
      .we      (seed_load_we),
      .addr    (seed_addr),
      .wdata   (seed_load_wdata),
      .rdata   (lane_seed_rdata[34*lane +: 34])
    );

    property seed_port_free;
      @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
        !(seed_load_we && lane_seed_rd[lane]);
    endproperty
    assert property (seed_port_free);
  end

  property sweep_done_before_fit;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      fit_done |-> last_written;
  endproperty
  assert property (sweep_done_before_fit);

  property sweep_inside_tile;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      sweep_done |-> working;
  endproperty
  assert property (sweep_inside_tile);

endmodule
