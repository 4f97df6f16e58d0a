module ofi_ram_256x32 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic gated_clk;

  // the gate follows ce alone, because the macro has no reset and ce is low in reset
  ofi_icg u_gate (
    .clk     (clk),
    .rst_n   (1'b1),
    .en      (ce),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
