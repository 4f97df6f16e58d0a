module ofi_skid #(
  parameter int WIDTH = 32,
  parameter int RESET_WIDTH = 0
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
  logic             load;
  logic [WIDTH-1:0] next_data;

  localparam int PLAIN_WIDTH = WIDTH - RESET_WIDTH;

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

  assign load = advance && (hold_valid || take);
  assign next_data = hold_valid ? hold_data : in_data;

  // only valid words are loaded, so reset bits stay known until the first one
  always_ff @(posedge clk) begin
    if (load) begin
      out_data[PLAIN_WIDTH-1:0] <= next_data[PLAIN_WIDTH-1:0];
    end
    // loaded whenever it is free, which keeps out_ready off its enable
    if (!hold_valid) begin
      hold_data <= in_data;
    end
  end

  if (RESET_WIDTH > 0) begin : g_reset_bits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_data[WIDTH-1:PLAIN_WIDTH] <= '0;
      end else if (load) begin
        out_data[WIDTH-1:PLAIN_WIDTH] <= next_data[WIDTH-1:PLAIN_WIDTH];
      end
    end
  end

endmodule
