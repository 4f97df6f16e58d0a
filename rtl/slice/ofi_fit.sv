module ofi_fit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [31:0]  cfg_fit_thresh,
  input  logic         node_valid,
  output logic         node_ready,
  input  logic [9:0]   node_index,
  input  logic [127:0] node_list,
  output logic         seed_rd,
  output logic [7:0]   seed_addr,
  input  logic [33:0]  seed_rdata,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [9:0]   res_index,
  output logic [31:0]  res_data,
  output logic         res_zero,
  output logic         res_fallback
);

  localparam int unsigned DEPTH = 5;

  logic [2:0]  phase;
  logic        accept;
  logic        deliver;
  logic [2:0]  in_flight;
  logic [4:0]  slot_valid;
  logic [9:0]  node_taken;
  logic        flight_clk;
  logic        slot_clk;
  logic        pos_clk;

  logic [83:0]  list_rest;
  logic [95:0]  list_entries;
  logic [11:0]  entry_next;
  logic         live_next;
  logic [2:0]   read_exp;
  logic         data_valid;
  logic [2:0]   data_exp;
  logic [9:0]   node_pos;

  logic [10:0] sum_w;
  logic [15:0] sum_x;
  logic [15:0] sum_y;
  logic [19:0] sum_xx;
  logic [20:0] sum_xy;
  logic [19:0] sum_yy;
  logic [24:0] sum_u;
  logic [29:0] sum_xu;
  logic [29:0] sum_yu;
  logic [24:0] sum_v;
  logic [29:0] sum_xv;
  logic [29:0] sum_yv;

  logic [49:0] det;
  logic [66:0] num_u;
  logic [66:0] num_v;
  logic [10:0] late_w;
  logic [24:0] late_u;
  logic [24:0] late_v;

  logic [15:0] flow_u;
  logic [15:0] flow_v;
  logic        flow_zero;
  logic        flow_fallback;

  // slot counter, one node a slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // a node is taken only when its result has a queue place
  assign node_ready = (phase == 3'd6) && (in_flight < DEPTH[2:0]);
  assign accept = node_valid & node_ready;
  assign deliver = res_valid & res_ready;

  // the gates are also open in reset, so registers keep their load condition
  ofi_icg u_gate_flight (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (accept != deliver),
    .test_en (scan_en),
    .gclk    (flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (accept && !deliver) begin
      in_flight <= in_flight + 3'd1;
    end else if (!accept && deliver) begin
      in_flight <= in_flight - 3'd1;
    end
  end

  // node of each slot in flight
  ofi_icg u_gate_slot (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (phase == 3'd6),
    .test_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (phase == 3'd6) begin
      slot_valid <= {slot_valid[3:0], accept};
    end
  end

  always_ff @(posedge slot_clk) begin
    if (phase == 3'd6) begin
      node_taken <= node_index;
    end
  end

  // seed reads, entry k in cycle k of the slot, kept as {valid, weight exponent, seed index}
  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic [7:0] cost;
    assign cost = node_list[16*k+15 -: 8];
    assign list_entries[12*k+11 -: 12] = {cost != 8'hFF, ~cost[7:5], node_list[16*k+7 -: 8]};
  end

  assign entry_next = (phase == 3'd6) ? list_entries[11:0] : list_rest[11:0];
  assign live_next = (phase == 3'd6) ? accept : slot_valid[0];

  always_ff @(posedge clk) begin
    if (phase == 3'd6) begin
      list_rest <= list_entries[95:12];
    end else begin
      list_rest <= {12'd0, list_rest[83:12]};
    end
    seed_addr <= entry_next[7:0];
    read_exp <= entry_next[10:8];
    data_exp <= read_exp;
  end

  ofi_icg u_gate_pos (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (phase == 3'd0),
    .test_en (scan_en),
    .gclk    (pos_clk)
  );

  always_ff @(posedge pos_clk) begin
    if (phase == 3'd0) begin
      node_pos <= node_taken;
    end
  end

  // empty entries are not read and weigh nothing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_rd <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      seed_rd <= live_next && entry_next[11];
      data_valid <= seed_rd;
    end
  end

  ofi_fit_sums u_sums (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .phase      (phase),
    .node_pos   (node_pos),
    .data_valid (data_valid),
    .data_exp   (data_exp),
    .seed_rdata (seed_rdata),
    .sum_w      (sum_w),
    .sum_x      (sum_x),
    .sum_y      (sum_y),
    .sum_xx     (sum_xx),
    .sum_xy     (sum_xy),
    .sum_yy     (sum_yy),
    .sum_u      (sum_u),
    .sum_xu     (sum_xu),
    .sum_yu     (sum_yu),
    .sum_v      (sum_v),
    .sum_xv     (sum_xv),
    .sum_yv     (sum_yv)
  );

  ofi_fit_solve u_solve (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .phase  (phase),
    .sum_w  (sum_w),
    .sum_x  (sum_x),
    .sum_y  (sum_y),
    .sum_xx (sum_xx),
    .sum_xy (sum_xy),
    .sum_yy (sum_yy),
    .sum_u  (sum_u),
    .sum_xu (sum_xu),
    .sum_yu (sum_yu),
    .sum_v  (sum_v),
    .sum_xv (sum_xv),
    .sum_yv (sum_yv),
    .det    (det),
    .num_u  (num_u),
    .num_v  (num_v),
    .late_w (late_w),
    .late_u (late_u),
    .late_v (late_v)
  );

  ofi_div_flow u_divide (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .phase         (phase),
    .thresh        (cfg_fit_thresh),
    .det           (det),
    .num_u         (num_u),
    .num_v         (num_v),
    .sum_w         (late_w),
    .sum_u         (late_u),
    .sum_v         (late_v),
    .flow_u        (flow_u),
    .flow_v        (flow_v),
    .flow_zero     (flow_zero),
    .flow_fallback (flow_fallback)
  );

  ofi_fit_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .take          (accept),
    .take_index    (node_index),
    .push          (slot_valid[4] && (phase == 3'd3)),
    .push_data     ({flow_v, flow_u}),
    .push_zero     (flow_zero),
    .push_fallback (flow_fallback),
    .pop           (deliver),
    .head_valid    (res_valid),
    .head_index    (res_index),
    .head_data     (res_data),
    .head_zero     (res_zero),
    .head_fallback (res_fallback)
  );

endmodule
