module ofi_tile_fifo #(
  parameter int WIDTH = 23
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             not_empty,
  output logic             full
);

  logic [1:0]       count;
  logic [WIDTH-1:0] second;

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
  always_ff @(posedge clk) begin
    if (push && (count == 2'd0 || (pop && count == 2'd1))) begin
      head <= push_data;
    end else if (pop) begin
      head <= second;
    end
    if (push && !(count == 2'd0 || (pop && count == 2'd1))) begin
      second <= push_data;
    end
  end

endmodule
