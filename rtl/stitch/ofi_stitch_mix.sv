module ofi_stitch_mix (
  input  logic [31:0] earlier,
  input  logic [31:0] later,
  input  logic [2:0]  weight,
  output logic [31:0] mixed
);

  logic signed [15:0] earlier_u;
  logic signed [15:0] earlier_v;
  logic signed [15:0] later_u;
  logic signed [15:0] later_v;
  logic signed [17:0] sum_u;
  logic signed [17:0] sum_v;

  assign earlier_u = earlier[15:0];
  assign earlier_v = earlier[31:16];
  assign later_u = later[15:0];
  assign later_v = later[31:16];

  // (4 - weight) parts of the earlier value and weight parts of the later one
  always_comb begin
    sum_u = 18'sd2;
    sum_v = 18'sd2;
    for (int part = 0; part < 4; part++) begin
      if (weight > 3'(part)) begin
        sum_u = sum_u + 18'(later_u);
        sum_v = sum_v + 18'(later_v);
      end else begin
        sum_u = sum_u + 18'(earlier_u);
        sum_v = sum_v + 18'(earlier_v);
      end
    end
  end

  assign mixed = {sum_v[17:2], sum_u[17:2]};

endmodule
