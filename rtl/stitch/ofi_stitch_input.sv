module ofi_stitch_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] sx_data,
  input  logic        sx_valid,
  input  logic        sx_last,
  input  logic [22:0] sx_tile,
  output logic        sx_ready,

  output logic        node_valid,
  input  logic        node_take,
  output logic [31:0] node_data,
  output logic        node_last,
  output logic [22:0] node_tile,
  output logic [4:0]  node_x,
  output logic [4:0]  node_y
);

  logic        ready;
  logic        accept;
  logic        main_free;
  logic        main_valid;
  logic [55:0] main_word;
  logic        skid_valid;
  logic [55:0] skid_word;
  logic        skid_next;
  logic [55:0] in_word;
  logic        node_x_clk;
  logic        node_y_clk;

  assign in_word = {sx_last, sx_tile, sx_data};
  assign accept = sx_valid & ready;
  assign main_free = ~main_valid | node_take;

  // skid buffer, ready from a register
  always_comb begin
    skid_next = skid_valid;
    if (main_free) begin
      skid_next = 1'b0;
    end else if (accept) begin
      skid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | accept;
      end
      skid_valid <= skid_next;
      ready <= ~skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        main_word <= skid_word;
      end else begin
        main_word <= in_word;
      end
    end
  end

  // the skid entry takes the sx_ port, so it stays on the free clock that the
  // port budget assumes
  always_ff @(posedge clk) begin
    if (!main_free && accept) begin
      skid_word <= in_word;
    end
  end

  // position of the waiting node, back to 0 after the last
  ofi_icg u_gate_node_x (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (node_take),
    .test_en (scan_en),
    .gclk    (node_x_clk)
  );

  ofi_icg u_gate_node_y (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (node_take && (node_last || node_x == 5'd31)),
    .test_en (scan_en),
    .gclk    (node_y_clk)
  );

  always_ff @(posedge node_x_clk) begin
    if (!rst_n) begin
      node_x <= 5'd0;
    end else if (node_last) begin
      node_x <= 5'd0;
    end else begin
      node_x <= node_x + 5'd1;
    end
  end

  always_ff @(posedge node_y_clk) begin
    if (!rst_n) begin
      node_y <= 5'd0;
    end else if (node_last) begin
      node_y <= 5'd0;
    end else begin
      node_y <= node_y + 5'd1;
    end
  end

  assign sx_ready = ready;
  assign node_valid = main_valid;
  assign node_data = main_word[31:0];
  assign node_tile = main_word[54:32];
  assign node_last = main_word[55];

endmodule
