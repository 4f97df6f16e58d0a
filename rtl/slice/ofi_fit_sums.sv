module ofi_fit_sums (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  phase,
  input  logic [9:0]  node_pos,
  input  logic        data_valid,
  input  logic [2:0]  data_exp,
  input  logic [33:0] seed_rdata,
  output logic [10:0] sum_w,
  output logic [15:0] sum_x,
  output logic [15:0] sum_y,
  output logic [19:0] sum_xx,
  output logic [20:0] sum_xy,
  output logic [19:0] sum_yy,
  output logic [24:0] sum_u,
  output logic [29:0] sum_xu,
  output logic [29:0] sum_yu,
  output logic [24:0] sum_v,
  output logic [29:0] sum_xv,
  output logic [29:0] sum_yv
);

  logic        seed_valid;
  logic [2:0]  seed_exp;
  logic [33:0] seed;

  logic signed [5:0]  dx;
  logic signed [5:0]  dy;
  logic signed [14:0] su;
  logic signed [14:0] sv;
  logic signed [10:0] dxdx;
  logic signed [10:0] dxdy;
  logic signed [10:0] dydy;
  logic signed [19:0] dxu;
  logic signed [19:0] dyu;
  logic signed [19:0] dxv;
  logic signed [19:0] dyv;

  logic               term_valid;
  logic [2:0]         term_exp;
  logic signed [5:0]  term_dx;
  logic signed [5:0]  term_dy;
  logic [9:0]         term_dxdx;
  logic signed [10:0] term_dxdy;
  logic [9:0]         term_dydy;
  logic signed [14:0] term_u;
  logic signed [19:0] term_dxu;
  logic signed [19:0] term_dyu;
  logic signed [14:0] term_v;
  logic signed [19:0] term_dxv;
  logic signed [19:0] term_dyv;

  logic               first;
  logic               sums_clk;
  logic [10:0] acc_w;
  logic [15:0] acc_x;
  logic [15:0] acc_y;
  logic [19:0] acc_xx;
  logic [20:0] acc_xy;
  logic [19:0] acc_yy;
  logic [24:0] acc_u;
  logic [29:0] acc_xu;
  logic [29:0] acc_yu;
  logic [24:0] acc_v;
  logic [29:0] acc_xv;
  logic [29:0] acc_yv;

  logic [10:0] next_w;
  logic [15:0] next_x;
  logic [15:0] next_y;
  logic [19:0] next_xx;
  logic [20:0] next_xy;
  logic [19:0] next_yy;
  logic [24:0] next_u;
  logic [29:0] next_xu;
  logic [29:0] next_yu;
  logic [24:0] next_v;
  logic [29:0] next_xv;
  logic [29:0] next_yv;

  // seed word straight from the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_valid <= 1'b0;
    end else begin
      seed_valid <= data_valid;
    end
    seed_exp <= data_exp;
    seed <= seed_rdata;
  end

  // offsets and products of one entry
  assign dx = $signed({1'b0, seed[4:0]}) - $signed({1'b0, node_pos[4:0]});
  assign dy = $signed({1'b0, seed[9:5]}) - $signed({1'b0, node_pos[9:5]});
  // flow enters as 8u+1, so the sums give 8U+W, 8XU+X and 8YU+Y
  assign su = $signed({seed[21:10], 3'b001});
  assign sv = $signed({seed[33:22], 3'b001});
  assign dxdx = dx * dx;
  assign dxdy = dx * dy;
  assign dydy = dy * dy;
  assign dxu = dx * su;
  assign dyu = dy * su;
  assign dxv = dx * sv;
  assign dyv = dy * sv;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= seed_valid;
    end
    term_exp <= seed_exp;
    term_dx <= dx;
    term_dy <= dy;
    term_dxdx <= dxdx[9:0];
    term_dxdy <= dxdy;
    term_dydy <= dydy[9:0];
    term_u <= su;
    term_dxu <= dxu;
    term_dyu <= dyu;
    term_v <= sv;
    term_dxv <= dxv;
    term_dyv <= dyv;
  end

  // weighted sums, entry 0 comes at phase 2 and entry 7 at phase 1
  assign first = (phase == 3'd2);

  always_comb begin
    next_w  = first ? '0 : acc_w;
    next_x  = first ? '0 : acc_x;
    next_y  = first ? '0 : acc_y;
    next_xx = first ? '0 : acc_xx;
    next_xy = first ? '0 : acc_xy;
    next_yy = first ? '0 : acc_yy;
    next_u  = first ? '0 : acc_u;
    next_xu = first ? '0 : acc_xu;
    next_yu = first ? '0 : acc_yu;
    next_v  = first ? '0 : acc_v;
    next_xv = first ? '0 : acc_xv;
    next_yv = first ? '0 : acc_yv;
    if (term_valid) begin
      next_w  = next_w  + (11'd1 << term_exp);
      next_x  = next_x  + (16'(term_dx) <<< term_exp);
      next_y  = next_y  + (16'(term_dy) <<< term_exp);
      next_xx = next_xx + (20'(term_dxdx) << term_exp);
      next_xy = next_xy + (21'(term_dxdy) <<< term_exp);
      next_yy = next_yy + (20'(term_dydy) << term_exp);
      next_u  = next_u  + (25'(term_u) <<< term_exp);
      next_xu = next_xu + (30'(term_dxu) <<< term_exp);
      next_yu = next_yu + (30'(term_dyu) <<< term_exp);
      next_v  = next_v  + (25'(term_v) <<< term_exp);
      next_xv = next_xv + (30'(term_dxv) <<< term_exp);
      next_yv = next_yv + (30'(term_dyv) <<< term_exp);
    end
  end

  always_ff @(posedge clk) begin
    acc_w  <= next_w;
    acc_x  <= next_x;
    acc_y  <= next_y;
    acc_xx <= next_xx;
    acc_xy <= next_xy;
    acc_yy <= next_yy;
    acc_u  <= next_u;
    acc_xu <= next_xu;
    acc_yu <= next_yu;
    acc_v  <= next_v;
    acc_xv <= next_xv;
    acc_yv <= next_yv;
  end

  // a node's sums hold for one slot from phase 2
  ofi_icg u_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (phase == 3'd1),
    .test_en (scan_en),
    .gclk    (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    sum_w  <= next_w;
    sum_x  <= next_x;
    sum_y  <= next_y;
    sum_xx <= next_xx;
    sum_xy <= next_xy;
    sum_yy <= next_yy;
    sum_u  <= next_u;
    sum_xu <= next_xu;
    sum_yu <= next_yu;
    sum_v  <= next_v;
    sum_xv <= next_xv;
    sum_yv <= next_yv;
  end

endmodule
