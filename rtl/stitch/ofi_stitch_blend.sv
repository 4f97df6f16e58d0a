module ofi_stitch_blend (
  input  logic         clk,
  input  logic         rst_n,

  // node from the input
  input  logic         node_valid,
  output logic         node_take,
  input  logic [31:0]  node_data,
  input  logic [22:0]  node_tile,
  input  logic [4:0]   node_x,
  input  logic [4:0]   node_y,
  input  logic [7:0]   node_word,

  // overlaps
  input  logic [127:0] left_side,
  input  logic [255:0] top_side,
  output logic         blend_take,
  output logic [31:0]  blend_data,
  output logic [4:0]   blend_x,
  output logic [4:0]   blend_y,
  output logic [7:0]   blend_word,
  output logic         blend_last_row,
  output logic         blend_last_col,

  // final node to the row buffers
  output logic         final_valid,
  input  logic         final_take,
  output logic [31:0]  final_data,
  output logic [4:0]   final_x,
  output logic [4:0]   final_y,
  output logic [16:0]  final_place
);

  // place bits: 0 start of frame, 1 first row, 2 first column, 3 last row,
  // 4 last column, 10:5 block width, 16:11 block height
  localparam int STAGES = 5;

  logic               advance;
  logic [STAGES:1]    stage_valid;
  logic [31:0]        stage_data [STAGES:1];
  logic [4:0]         stage_x [STAGES:1];
  logic [4:0]         stage_y [STAGES:1];
  logic [7:0]         stage_word [STAGES:1];
  logic [16:0]        stage_place [STAGES:1];
  logic [16:0]        node_place;
  logic [31:0]        stage_next [STAGES:1];

  // the whole pipeline stops while the row buffers hold the last stage
  assign advance = ~stage_valid[STAGES] | final_take;
  assign node_take = node_valid & advance;
  assign node_place = {node_tile[22:11], node_tile[4:0]};

  // horizontal blend in stage 3
  logic [2:0]  left_weight;
  logic [31:0] left_node;
  logic [31:0] horizontal;

  assign left_weight = (stage_place[3][2] || stage_x[3][4:2] != 3'd0) ? 3'd4 : {1'b0, stage_x[3][1:0]};
  assign left_node = left_side[32 * stage_x[3][1:0] +: 32];

  ofi_stitch_mix u_horizontal (
    .earlier (left_node),
    .later   (stage_data[3]),
    .weight  (left_weight),
    .mixed   (horizontal)
  );

  // vertical blend in stage 4, with the node of the row above picked in stage 3
  logic [2:0]  top_weight;
  logic [31:0] top_node;
  logic [31:0] vertical;

  assign top_weight = (stage_place[4][1] || stage_y[4][4:2] != 3'd0) ? 3'd4 : {1'b0, stage_y[4][1:0]};

  always_ff @(posedge clk) begin
    if (advance) begin
      top_node <= top_side[32 * stage_x[3][2:0] +: 32];
    end
  end

  ofi_stitch_mix u_vertical (
    .earlier (top_node),
    .later   (stage_data[4]),
    .weight  (top_weight),
    .mixed   (vertical)
  );

  always_comb begin
    stage_next[1] = node_data;
    stage_next[2] = stage_data[1];
    stage_next[3] = stage_data[2];
    stage_next[4] = horizontal;
    stage_next[5] = vertical;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[STAGES-1:1], node_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_data[1] <= stage_next[1];
      stage_x[1] <= node_x;
      stage_y[1] <= node_y;
      stage_word[1] <= node_word;
      stage_place[1] <= node_place;
      for (int stage = 2; stage <= STAGES; stage++) begin
        stage_data[stage] <= stage_next[stage];
        stage_x[stage] <= stage_x[stage-1];
        stage_y[stage] <= stage_y[stage-1];
        stage_word[stage] <= stage_word[stage-1];
        stage_place[stage] <= stage_place[stage-1];
      end
    end
  end

  // rows 28 to 31 after the horizontal blend go to the bottom overlap
  assign blend_take = stage_valid[4] & advance;
  assign blend_data = stage_data[4];
  assign blend_x = stage_x[4];
  assign blend_y = stage_y[4];
  assign blend_word = stage_word[4];
  assign blend_last_row = stage_place[4][3];
  assign blend_last_col = stage_place[4][4];

  assign final_valid = stage_valid[STAGES];
  assign final_data = stage_data[STAGES];
  assign final_x = stage_x[STAGES];
  assign final_y = stage_y[STAGES];
  assign final_place = stage_place[STAGES];

endmodule
