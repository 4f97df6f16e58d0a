module ofi_stitch_overlap_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 15;

  // inputs change this long after the clock edge, as in the top bench
  localparam real SKEW = 0.1;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         node_take = 1'b0;
  logic [31:0]  node_data = '0;
  logic         node_last = 1'b0;
  logic [22:0]  node_tile = '0;
  logic [4:0]   node_x = '0;
  logic [4:0]   node_y = '0;
  logic [7:0]   node_word;
  logic         blend_take = 1'b0;
  logic [31:0]  blend_data = '0;
  logic [4:0]   blend_x = '0;
  logic [4:0]   blend_y = '0;
  logic [7:0]   blend_word = '0;
  logic         blend_last_row = 1'b0;
  logic         blend_last_col = 1'b0;
  logic [127:0] left_side;
  logic [255:0] top_side;

  ofi_stitch_overlap dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .node_take      (node_take),
    .node_data      (node_data),
    .node_last      (node_last),
    .node_tile      (node_tile),
    .node_x         (node_x),
    .node_y         (node_y),
    .node_word      (node_word),
    .blend_take     (blend_take),
    .blend_data     (blend_data),
    .blend_x        (blend_x),
    .blend_y        (blend_y),
    .blend_word     (blend_word),
    .blend_last_row (blend_last_row),
    .blend_last_col (blend_last_col),
    .left_side      (left_side),
    .top_side       (top_side)
  );

  real period = 1.122;
  int seed = 1;
  int cycle = 0;
  int checks = 0;
  int reads = 0;

  // bottom overlap rows as written, and the word each half of top_side must
  // show from the third cycle after its read on
  logic [127:0] rows [4][WORDS];
  logic [127:0] expected [2];
  logic [1:0]   captured = '0;
  logic         read_pipe [2] = '{default: 1'b0};
  logic         slot_pipe [2];
  logic [127:0] word_pipe [2];

  always #(period / 2) clk = !clk;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", reason, cycle, $realtime);
    $finish;
  endtask

  task automatic step();
    @(posedge clk);
    cycle++;
    if (read_pipe[1]) begin
      expected[slot_pipe[1]] = word_pipe[1];
      captured[slot_pipe[1]] = 1'b1;
    end
    read_pipe[1] = read_pipe[0];
    slot_pipe[1] = slot_pipe[0];
    word_pipe[1] = word_pipe[0];
    read_pipe[0] = node_take && node_y[4:2] == 3'd0 && node_x[1:0] == 2'd0;
    slot_pipe[0] = node_x[2];
    word_pipe[0] = rows[node_y[1:0]][7 * node_tile[10:5] + node_x[4:2]];
    #(SKEW);
    for (int slot = 0; slot < 2; slot++) begin
      if (captured[slot] && top_side[128 * slot +: 128] !== expected[slot]) begin
        fail($sformatf("top_side word %0d: got %h, expected %h", slot, top_side[128 * slot +: 128], expected[slot]));
      end
    end
    checks++;
  endtask

  // rows 28 to 31 of tile columns 0 and 1 through the blend side, then both
  // tiles below them in raster order
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) step();
    rst_n = 1'b1;
    step();

    for (int row = 0; row < 4; row++) begin
      for (int word = 0; word < WORDS; word++) begin
        for (int slot = 0; slot < 4; slot++) begin
          blend_take = 1'b1;
          blend_y = 5'(28 + row);
          blend_x = 5'(slot);
          blend_word = 8'(word);
          blend_data = $urandom;
          rows[row][word][32 * slot +: 32] = blend_data;
          step();
        end
        blend_take = 1'b0;
        step();
      end
    end

    // the position moves only with a taken node, as in the stitch's input
    for (int tile = 0; tile < 2; tile++) begin
      node_tile = {12'd0, 6'(tile), tile == 0 ? 5'b00100 : 5'b10000};
      for (int node = 0; node < 1024; node++) begin
        node_take = 1'b1;
        node_y = 5'(node / 32);
        node_x = 5'(node % 32);
        node_last = node == 1023;
        step();
        node_take = 1'b0;
        node_last = 1'b0;
        repeat ($urandom_range(3) == 0 ? $urandom_range(2) : 0) step();
        reads += int'(node < 128 && node % 4 == 0);
      end
    end
    repeat (4) step();

    if (captured != 2'b11) fail("a half of top_side was never read");
    $display("BENCH PASS %0d reads, top_side checked in %0d cycles", reads, checks);
    $finish;
  end

endmodule
