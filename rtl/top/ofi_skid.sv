module ofi_skid #(
  parameter int WIDTH = 32,
  parameter int RESET_WIDTH = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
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
  logic             out_clk;

  localparam int PLAIN_WIDTH = WIDTH - RESET_WIDTH;

  logic [PLAIN_WIDTH-1:0] plain_data;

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

  // loaded whenever it is free, which keeps out_ready off its enable
  always_ff @(posedge clk) begin
    if (!hold_valid) begin
      hold_data <= in_data;
    end
  end

  // only valid words are loaded, so reset bits stay known until the first one
  // (the plain bits have no reset, and reset does not open their gate)
  ofi_icg u_gate_out (
    .clk     (clk),
    .rst_n   (1'b1),
    .en      (load),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    plain_data <= next_data[PLAIN_WIDTH-1:0];
  end

  assign out_data[PLAIN_WIDTH-1:0] = plain_data;

  if (RESET_WIDTH > 0) begin : g_reset_bits
    logic [RESET_WIDTH-1:0] reset_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reset_data <= '0;
      end else if (load) begin
        reset_data <= next_data[WIDTH-1:PLAIN_WIDTH];
      end
    end

    assign out_data[WIDTH-1:PLAIN_WIDTH] = reset_data;
  end

endmodule
