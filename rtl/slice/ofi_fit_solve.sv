module ofi_fit_solve (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  phase,
  input  logic [10:0] sum_w,
  input  logic [15:0] sum_x,
  input  logic [15:0] sum_y,
  input  logic [19:0] sum_xx,
  input  logic [20:0] sum_xy,
  input  logic [19:0] sum_yy,
  input  logic [24:0] sum_u,
  input  logic [29:0] sum_xu,
  input  logic [29:0] sum_yu,
  input  logic [24:0] sum_v,
  input  logic [29:0] sum_xv,
  input  logic [29:0] sum_yv,
  output logic [49:0] det,
  output logic [66:0] num_u,
  output logic [66:0] num_v,
  output logic [10:0] late_w,
  output logic [24:0] late_u,
  output logic [24:0] late_v
);

  logic signed [20:0] minor_a;
  logic signed [20:0] minor_b;
  logic signed [40:0] minor_product;
  logic signed [40:0] minor_held;
  logic signed [50:0] minor_sum;
  logic [39:0]        m1;
  logic [35:0]        m2;
  logic [35:0]        m3;
  logic [49:0]        det_part;

  logic [10:0] hold_w;
  logic [15:0] hold_x;
  logic [15:0] hold_y;
  logic [24:0] hold_u;
  logic [29:0] hold_xu;
  logic [29:0] hold_yu;
  logic [24:0] hold_v;
  logic [29:0] hold_xv;
  logic [29:0] hold_yv;

  logic signed [29:0] major_a;
  logic signed [40:0] major_b;
  logic signed [64:0] major_product;
  logic [66:0]        major_base;
  logic [66:0]        major_sum;

  logic m1_clk;
  logic m2_clk;
  logic m3_clk;
  logic part_clk;
  logic hold_clk;
  logic num_u_clk;
  logic num_v_clk;
  logic det_clk;

  // wide registers are loaded once or a few times a slot
  ofi_icg u_gate_m1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (phase == 3'd5),
    .test_en (scan_en),
    .gclk    (m1_clk)
  );

  ofi_icg u_gate_m2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (phase == 3'd7),
    .test_en (scan_en),
    .gclk    (m2_clk)
  );

  ofi_icg u_gate_m3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (phase == 3'd1),
    .test_en (scan_en),
    .gclk    (m3_clk)
  );

  ofi_icg u_gate_part (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (phase == 3'd3),
    .test_en (scan_en),
    .gclk    (part_clk)
  );

  ofi_icg u_gate_hold (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (phase == 3'd0),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  ofi_icg u_gate_num_u (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      ((phase == 3'd3) || (phase == 3'd6) || (phase == 3'd1)),
    .test_en (scan_en),
    .gclk    (num_u_clk)
  );

  ofi_icg u_gate_num_v (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      ((phase == 3'd4) || (phase == 3'd7) || (phase == 3'd2)),
    .test_en (scan_en),
    .gclk    (num_v_clk)
  );

  ofi_icg u_gate_det (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      ((phase == 3'd5) || (phase == 3'd0)),
    .test_en (scan_en),
    .gclk    (det_clk)
  );

  // minors and W*M1 on the small multiplier, one product a cycle
  always_ff @(posedge clk) begin
    case (phase)
      3'd2: begin
        minor_a <= $signed({1'b0, sum_xx});
        minor_b <= $signed({1'b0, sum_yy});
      end
      3'd3: begin
        minor_a <= -$signed(sum_xy);
        minor_b <= $signed(sum_xy);
      end
      3'd4: begin
        minor_a <= 21'($signed(sum_x));
        minor_b <= $signed({1'b0, sum_yy});
      end
      3'd5: begin
        minor_a <= -$signed(sum_xy);
        minor_b <= 21'($signed(sum_y));
      end
      3'd6: begin
        minor_a <= 21'($signed(sum_x));
        minor_b <= $signed(sum_xy);
      end
      3'd7: begin
        minor_a <= -$signed({1'b0, sum_xx});
        minor_b <= 21'($signed(sum_y));
      end
      3'd0: begin
        minor_a <= $signed({10'd0, sum_w});
        minor_b <= $signed({1'b0, m1[39:20]});
      end
      default: begin
        minor_a <= $signed({10'd0, sum_w});
        minor_b <= $signed({1'b0, m1[19:0]});
      end
    endcase
    minor_product <= minor_a * minor_b;
    minor_held <= minor_product;
  end

  // pairs of products: M1 at phase 5, M2 at 7, M3 at 1, W*M1 at 3
  assign minor_sum = ((phase == 3'd3) ? (51'(minor_held) <<< 20) : 51'(minor_held)) + 51'(minor_product);

  always_ff @(posedge m1_clk) begin
    m1 <= minor_sum[39:0];
  end

  always_ff @(posedge m2_clk) begin
    m2 <= minor_sum[35:0];
  end

  always_ff @(posedge m3_clk) begin
    m3 <= minor_sum[35:0];
  end

  always_ff @(posedge part_clk) begin
    det_part <= minor_sum[49:0];
  end

  // sums for the second half, then for the divider
  always_ff @(posedge hold_clk) begin
    hold_w  <= sum_w;
    hold_x  <= sum_x;
    hold_y  <= sum_y;
    hold_u  <= sum_u;
    hold_xu <= sum_xu;
    hold_yu <= sum_yu;
    hold_v  <= sum_v;
    hold_xv <= sum_xv;
    hold_yv <= sum_yv;
    late_w  <= hold_w;
    late_u  <= hold_u;
    late_v  <= hold_v;
  end

  // D, 8NU+D and 8NV+D on the large multiplier, one product a cycle
  always_ff @(posedge clk) begin
    case (phase)
      3'd1: begin
        major_a <= 30'($signed(hold_u));
        major_b <= $signed({1'b0, m1});
      end
      3'd2: begin
        major_a <= 30'($signed(hold_v));
        major_b <= $signed({1'b0, m1});
      end
      3'd3: begin
        major_a <= -30'($signed(hold_x));
        major_b <= 41'($signed(m2));
      end
      3'd4: begin
        major_a <= -$signed(hold_xu);
        major_b <= 41'($signed(m2));
      end
      3'd5: begin
        major_a <= -$signed(hold_xv);
        major_b <= 41'($signed(m2));
      end
      3'd6: begin
        major_a <= 30'($signed(hold_y));
        major_b <= 41'($signed(m3));
      end
      3'd7: begin
        major_a <= $signed(hold_yu);
        major_b <= 41'($signed(m3));
      end
      default: begin
        major_a <= $signed(hold_yv);
        major_b <= 41'($signed(m3));
      end
    endcase
    major_product <= major_a * major_b;
  end

  always_comb begin
    case (phase)
      3'd5: major_base = 67'(det_part);
      3'd6: major_base = num_u;
      3'd7: major_base = num_v;
      3'd0: major_base = 67'(det);
      3'd1: major_base = num_u;
      3'd2: major_base = num_v;
      default: major_base = '0;
    endcase
  end

  assign major_sum = major_base + 67'(major_product);

  always_ff @(posedge num_u_clk) begin
    num_u <= major_sum;
  end

  always_ff @(posedge num_v_clk) begin
    num_v <= major_sum;
  end

  always_ff @(posedge det_clk) begin
    det <= major_sum[49:0];
  end

endmodule
