module ofi_sweep_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TILES = 2;
  localparam int NODES = 1024;
  localparam int TILE_CYCLES = 16000;

  // inputs change this long after the clock edge, as in the top bench
  localparam real SKEW = 0.1;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         seeds_valid = 1'b0;
  logic [127:0] seeds_list = '0;
  logic         seeds_take;
  logic         edge_rd;
  logic [7:0]   edge_addr;
  logic [31:0]  edge_rdata = '0;
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [31:0]  bank_addr;
  logic [127:0] bank_wdata;
  logic [511:0] bank_rdata = '0;
  logic         banks_free;
  logic [10:0]  last_passed;
  logic         last_written;
  logic         edges_released;
  logic         done;

  ofi_sweep dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .seeds_valid    (seeds_valid),
    .seeds_list     (seeds_list),
    .seeds_take     (seeds_take),
    .drain_reading  (1'b0),
    .drain_words    (9'd0),
    .edge_rd        (edge_rd),
    .edge_addr      (edge_addr),
    .edge_rdata     (edge_rdata),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank_addr      (bank_addr),
    .bank_wdata     (bank_wdata),
    .bank_rdata     (bank_rdata),
    .banks_free     (banks_free),
    .last_passed    (last_passed),
    .last_written   (last_written),
    .edges_released (edges_released),
    .done           (done)
  );

  real period = 1.122;
  int seed = 1;
  int cycle = 0;
  int taken = 0;
  int writes = 0;

  always #(period / 2) clk = !clk;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", reason, cycle, $realtime);
    $finish;
  endtask

  // raster of the node written in this cycle, or -1
  function automatic int written_raster();
    written_raster = -1;
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_we[bank]) begin
        written_raster = {bank_addr[8 * bank + 5 +: 3], 2'(bank), bank_addr[8 * bank +: 5]};
      end
    end
  endfunction

  // The first sweep takes node k's seeds in its k-th slot and writes node k's
  // list as the tile's k-th write, a few slots later. Memory data is random,
  // since only the order of the writes is checked.
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    #(SKEW) rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int tile = 0; tile < TILES; tile++) begin
      #(SKEW) start = 1'b1;
      seeds_valid = 1'b1;
      @(posedge clk);
      #(SKEW) start = 1'b0;
      taken = 0;
      writes = 0;

      for (int count = 0; !done; count++) begin
        if (count == TILE_CYCLES) fail($sformatf("tile %0d not done after %0d cycles", tile, count));
        edge_rdata = $urandom;
        for (int word = 0; word < 16; word++) bank_rdata[32 * word +: 32] = $urandom;
        #(SKEW);
        if ($isunknown({bank_we, seeds_take})) fail("bank_we or seeds_take unknown");
        if (bank_we != 4'd0) begin
          if (writes < NODES && (written_raster() != writes || writes >= taken)) begin
            fail($sformatf("write %0d of tile %0d: raster %0d after %0d nodes taken", writes, tile,
                           written_raster(), taken));
          end
          writes++;
        end
        if (seeds_take) begin
          taken++;
          seeds_list = {$urandom, $urandom, $urandom, $urandom};
        end
        @(posedge clk);
        cycle++;
        #(SKEW);
      end

      if (taken != NODES || writes != 4 * NODES) begin
        fail($sformatf("tile %0d: %0d nodes taken and %0d writes", tile, taken, writes));
      end
    end

    $display("BENCH PASS %0d tiles of %0d writes in %0d cycles", TILES, writes, cycle);
    $finish;
  end

endmodule
