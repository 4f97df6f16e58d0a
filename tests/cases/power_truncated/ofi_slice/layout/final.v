module ofi_slice (clk,
    dl_valid,
    scan_en,
    scan_in,
    cl_valid);
 input clk;
 input dl_valid;
 input scan_en;
 input scan_in;
 output cl_valid;

 wire clknet_0_clk;
 wire clk_gated;
 wire _1_;
 wire _2_;
 wire _3_;
 wire [31:0] rd_data;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx2_ASAP7_75t_R \u_edge.u_gate.u_cell  (.CLK(clknet_0_clk),
    .ENA(dl_valid),
    .SE(scan_en),
    .GCLK(clk_gated));
 SDFHx1_ASAP7_75t_R \u_edge.valid$_DFFE_PP_  (.CLK(clk_gated),
    .D(_1_),
    .SE(scan_en),
    .SI(scan_in),
    .QN(_2_));
 INVx1_ASAP7_75t_L _4_ (.A(_2_),
    .Y(_3_));
 BUFx2_ASAP7_75t_SL output1 (.A(_3_),
    .Y(cl_valid));
 AND2x2_ASAP7_75t_R _5_ (.A(dl_valid),
    .B(_3_),
    .Y(_1_));
 fakeram7_256x32 \u_edge_ram.u_macro  (.clk(clknet_0_clk),
    .ce_in(dl_valid),
    .we_in(_3_),
    .addr_in({_3_, _3_, _3_, _3_, _3_, _3_, _3_, _3_}),
    .wd_in({_3_, _3_, _3_, _3_, _3_, _3_, _3_, _3_, _3_, _3_, _3_, _3_, _3_, _3_, _3_, _3_,
     _3_, _3_, _3_, _3_, _3_, _3_, _3_, _3_, _3_, _3_, _3_, _3_, _3_, _3_, _3_, _3_}),
    .rd_out(rd_data));
endmodule
