module ofi_fit_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        take,
  input  logic [9:0]  take_index,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        push_zero,
  input  logic        push_fallback,
  input  logic        pop,
  output logic        head_valid,
  output logic [9:0]  head_index,
  output logic [31:0] head_data,
  output logic        head_zero,
  output logic        head_fallback
);

  localparam int unsigned DEPTH = 5;

  logic [DEPTH-1:0] take_at;
  logic [DEPTH-1:0] push_at;
  logic [DEPTH-1:0] pop_at;
  logic [2:0]       count;
  logic [DEPTH-1:0] index_clk;
  logic [DEPTH-1:0] result_clk;
  logic             take_clk;
  logic             push_clk;
  logic             pop_clk;
  logic             count_clk;
  logic [9:0]       index [DEPTH];
  logic [33:0]      result [DEPTH];

  // a node has its place from acceptance, its result comes in order later
  // the gates are also open in reset, so registers keep their load condition
  ofi_icg u_gate_take (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (take),
    .test_en (scan_en),
    .gclk    (take_clk)
  );

  always_ff @(posedge take_clk) begin
    if (!rst_n) begin
      take_at <= DEPTH'(1);
    end else if (take) begin
      take_at <= {take_at[DEPTH-2:0], take_at[DEPTH-1]};
    end
  end

  ofi_icg u_gate_push (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (push),
    .test_en (scan_en),
    .gclk    (push_clk)
  );

  always_ff @(posedge push_clk) begin
    if (!rst_n) begin
      push_at <= DEPTH'(1);
    end else if (push) begin
      push_at <= {push_at[DEPTH-2:0], push_at[DEPTH-1]};
    end
  end

  ofi_icg u_gate_pop (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (pop),
    .test_en (scan_en),
    .gclk    (pop_clk)
  );

  always_ff @(posedge pop_clk) begin
    if (!rst_n) begin
      pop_at <= DEPTH'(1);
    end else if (pop) begin
      pop_at <= {pop_at[DEPTH-2:0], pop_at[DEPTH-1]};
    end
  end

  ofi_icg u_gate_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (push != pop),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 3'd1;
    end else if (!push && pop) begin
      count <= count - 3'd1;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [9:0]  index_q;
    logic [33:0] result_q;

    ofi_icg u_gate_index (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (take && take_at[i]),
      .test_en (scan_en),
      .gclk    (index_clk[i])
    );

    ofi_icg u_gate_result (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (push && push_at[i]),
      .test_en (scan_en),
      .gclk    (result_clk[i])
    );

    always_ff @(posedge index_clk[i]) begin
      index_q <= take_index;
    end

    always_ff @(posedge result_clk[i]) begin
      result_q <= {push_fallback, push_zero, push_data};
    end

    assign index[i] = index_q;
    assign result[i] = result_q;
  end

  // head of the queue by its one-hot place
  always_comb begin
    head_index = '0;
    {head_fallback, head_zero, head_data} = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_index = head_index | (index[i] & {10{pop_at[i]}});
      {head_fallback, head_zero, head_data} = {head_fallback, head_zero, head_data} | (result[i] & {34{pop_at[i]}});
    end
  end

  assign head_valid = (count != '0);

endmodule
