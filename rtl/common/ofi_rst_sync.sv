module ofi_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_en,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // no reset of its own: both assertion and release pass the two stages
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // held released while shifting so that the chains are not cleared
  assign rst_n_out = stage2 | scan_en;

endmodule
