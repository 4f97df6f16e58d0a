module ofi_gating_case(clk, rst_n, scan_en, en, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input en;
  input [1:0] d;
  output [2:0] q;
  wire clk_buffered;
  wire clk_gated;
  wire clk_mixed;
  wire _1_;
  wire _2_;
  wire _3_;
  BUFx2_ASAP7_75t_R clkbuf_0_clk (
    .A(clk),
    .Y(clk_buffered)
  );
  ICGx2_ASAP7_75t_R \u_hold.u_gate.u_cell  (
    .GCLK(clk_gated),
    .CLK(clk_buffered),
    .ENA(en),
    .SE(scan_en)
  );
  NAND2xp5_ASAP7_75t_R _4_ (
    .A(clk_buffered),
    .B(en),
    .Y(clk_mixed)
  );
  DFFHQNx1_ASAP7_75t_R \u_hold.value[0]$_DFFE_PP_  (
    .QN(_1_),
    .CLK(clk_gated),
    .D(d[0])
  );
  DFFHQNx1_ASAP7_75t_R \u_hold.value[1]$_DFFE_PP_  (
    .QN(_2_),
    .CLK(clk_buffered),
    .D(d[1])
  );
  DFFHQNx1_ASAP7_75t_R \u_mix.state$_DFF_P_  (
    .QN(_3_),
    .CLK(clk_mixed),
    .D(rst_n)
  );
  assign q = {_3_, _2_, _1_};
endmodule
