module ofi_fit_queue_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 5;
  localparam int CYCLES = 4000;

  // inputs change this long after the clock edge, as in the top bench
  localparam real SKEW = 0.1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        take = 1'b0;
  logic [9:0]  take_index = '0;
  logic        push = 1'b0;
  logic [31:0] push_data = '0;
  logic        push_zero = 1'b0;
  logic        push_fallback = 1'b0;
  logic        pop = 1'b0;
  logic        head_valid;
  logic [9:0]  head_index;
  logic [31:0] head_data;
  logic        head_zero;
  logic        head_fallback;

  ofi_fit_queue dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .take          (take),
    .take_index    (take_index),
    .push          (push),
    .push_data     (push_data),
    .push_zero     (push_zero),
    .push_fallback (push_fallback),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_index    (head_index),
    .head_data     (head_data),
    .head_zero     (head_zero),
    .head_fallback (head_fallback)
  );

  real period = 1.122;
  int seed = 1;
  int cycle = 0;
  int pops = 0;
  int longest_wait = 0;
  int hold = 0;

  // expected queue: indices from takes, results from pushes, in order
  logic [9:0]  indices [$];
  logic [33:0] results [$];
  int          pushed_at [$];

  always #(period / 2) clk = !clk;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", reason, cycle, $realtime);
    $finish;
  endtask

  // takes and pushes as the fit makes them, with pops held back now and then
  // so that a result waits in every entry
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    #(SKEW) rst_n = 1'b1;

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #(SKEW);
      if (pop) begin
        void'(indices.pop_front());
        void'(results.pop_front());
        void'(pushed_at.pop_front());
        pops++;
      end
      if (take) indices.push_back(take_index);
      if (push) begin
        results.push_back({push_fallback, push_zero, push_data});
        pushed_at.push_back(cycle);
      end

      if ($isunknown({head_valid, head_index, head_data, head_zero, head_fallback})) fail("head unknown");
      if (head_valid !== (results.size() != 0)) begin
        fail($sformatf("head_valid %b with %0d results queued", head_valid, results.size()));
      end

      take = indices.size() < DEPTH && $urandom_range(2) == 0;
      take_index = 10'($urandom);
      push = results.size() < indices.size() && $urandom_range(3) == 0;
      {push_fallback, push_zero, push_data} = {2'($urandom), 32'($urandom)};
      if (hold > 0) begin
        hold--;
      end else if ($urandom_range(15) == 0) begin
        hold = $urandom_range(12);
      end
      pop = results.size() != 0 && hold == 0 && $urandom_range(3) != 0;
      if (pop) begin
        if ({head_index, head_fallback, head_zero, head_data} !== {indices[0], results[0]}) begin
          fail($sformatf("pop %0d: got index %0d data %h zero %b fallback %b, expected index %0d data %h zero %b fallback %b",
                         pops, head_index, head_data, head_zero, head_fallback, indices[0], results[0][31:0],
                         results[0][32], results[0][33]));
        end
        longest_wait = cycle - pushed_at[0] > longest_wait ? cycle - pushed_at[0] : longest_wait;
      end
    end

    if (pops < CYCLES / 8) fail($sformatf("only %0d pops", pops));
    $display("BENCH PASS %0d results popped, the longest wait %0d cycles", pops, longest_wait);
    $finish;
  end

endmodule
