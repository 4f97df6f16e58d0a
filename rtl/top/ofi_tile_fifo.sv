module ofi_tile_fifo #(
  parameter int WIDTH = 23
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             not_empty,
  output logic             full
);

  logic [1:0]       count;
  logic [WIDTH-1:0] second;
  logic             push_head;
  logic             head_clk;
  logic             second_clk;

  assign not_empty = count != 2'd0;
  assign full = count == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else if (push && !pop) begin
      count <= count + 2'd1;
    end else if (pop && !push) begin
      count <= count - 2'd1;
    end
  end

  // two entries, the head in front
  assign push_head = push && (count == 2'd0 || (pop && count == 2'd1));

  // neither entry has a reset, and reset does not open their gates
  ofi_icg u_gate_head (
    .clk     (clk),
    .rst_n   (1'b1),
    .en      (push_head || pop),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  ofi_icg u_gate_second (
    .clk     (clk),
    .rst_n   (1'b1),
    .en      (push && !push_head),
    .test_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge head_clk) begin
    if (push_head) begin
      head <= push_data;
    end else begin
      head <= second;
    end
  end

  always_ff @(posedge second_clk) begin
    second <= push_data;
  end

endmodule
