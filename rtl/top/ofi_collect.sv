module ofi_collect (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] cl_data,
  input  logic [3:0]   cl_valid,
  input  logic [3:0]   cl_last,
  output logic [3:0]   cl_ready,

  input  logic [3:0]   place_push,
  input  logic [22:0]  place_data,
  output logic [3:0]   place_full,

  output logic [31:0]  sx_data,
  output logic         sx_valid,
  output logic         sx_last,
  output logic [22:0]  sx_tile,
  input  logic         sx_ready
);

  logic [3:0]   link_valid;
  logic [3:0]   link_ready;
  logic [131:0] link_data;
  logic [3:0]   place_ready;
  logic [91:0]  place_head;
  logic [1:0]   turn;
  logic [32:0]  pick;
  logic         pick_valid;
  logic         out_ready;

  // slice links and tile places
  for (genvar s = 0; s < 4; s++) begin : g_link
    ofi_skid #(
      .WIDTH (33)
    ) u_link (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (cl_valid[s]),
      .in_ready  (cl_ready[s]),
      .in_data   ({cl_last[s], cl_data[32*s +: 32]}),
      .out_valid (link_valid[s]),
      .out_ready (link_ready[s]),
      .out_data  (link_data[33*s +: 33])
    );

    ofi_tile_fifo #(
      .WIDTH (23)
    ) u_place (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (place_push[s]),
      .push_data (place_data),
      .pop       (link_ready[s] && link_valid[s] && link_data[33*s+32]),
      .head      (place_head[23*s +: 23]),
      .not_empty (place_ready[s]),
      .full      (place_full[s])
    );

    assign link_ready[s] = turn == s && place_ready[s] && out_ready;
  end

  // tile order
  assign pick = link_data[33*turn +: 33];
  assign pick_valid = link_valid[turn] && place_ready[turn];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 2'd0;
    end else if (pick_valid && out_ready && pick[32]) begin
      turn <= turn + 2'd1;
    end
  end

  ofi_skid #(
    .WIDTH (56)
  ) u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pick_valid),
    .in_ready  (out_ready),
    .in_data   ({place_head[23*turn +: 23], pick}),
    .out_valid (sx_valid),
    .out_ready (sx_ready),
    .out_data  ({sx_tile, sx_last, sx_data})
  );

endmodule
