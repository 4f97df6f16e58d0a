module ofi_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             hold_valid;
  logic [WIDTH-1:0] hold_data;
  logic             take;
  logic             advance;

  // ready comes straight from the hold flag and never waits on out_ready
  assign in_ready = !hold_valid;
  assign take = in_valid && !hold_valid;
  assign advance = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= hold_valid || take;
      hold_valid <= 1'b0;
    end else if (take) begin
      hold_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= hold_valid ? hold_data : in_data;
    end
    // loaded whenever it is free, which keeps out_ready off its enable
    if (!hold_valid) begin
      hold_data <= in_data;
    end
  end

endmodule
