module ofi_merge_bound (
  input  logic [127:0] list_b,
  input  logic [7:0]   edge_cost,
  input  logic         block_a,
  output logic [79:0]  bound_b,
  output logic [8:0]   limit_a
);

  // the a side is compared before its cost add: a + e < b is a < b - e, and
  // a + e stays below 255 while a < 255 - e
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      bound_b[10*j +: 10] = {2'b0, list_b[16*j+8 +: 8]} - {2'b0, edge_cost};
    end
    limit_a = block_a ? 9'd0 : 9'd255 - {1'b0, edge_cost};
  end

endmodule
