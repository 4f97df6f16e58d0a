module ofi_stitch (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [31:0]  sx_data,
  input  logic         sx_valid,
  input  logic         sx_last,
  input  logic [22:0]  sx_tile,
  output logic         sx_ready,

  output logic [127:0] fo_data,
  output logic         fo_valid,
  output logic         fo_last,
  output logic         fo_user,
  input  logic         fo_ready,

  output logic         st_frame_done,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // input
  logic        node_valid;
  logic        node_take;
  logic [31:0] node_data;
  logic        node_last;
  logic [22:0] node_tile;
  logic [4:0]  node_x;
  logic [4:0]  node_y;
  logic [7:0]  node_word;

  ofi_stitch_input u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .sx_data    (sx_data),
    .sx_valid   (sx_valid),
    .sx_last    (sx_last),
    .sx_tile    (sx_tile),
    .sx_ready   (sx_ready),
    .node_valid (node_valid),
    .node_take  (node_take),
    .node_data  (node_data),
    .node_last  (node_last),
    .node_tile  (node_tile),
    .node_x     (node_x),
    .node_y     (node_y)
  );

  // overlap memories
  logic         blend_take;
  logic [31:0]  blend_data;
  logic [4:0]   blend_x;
  logic [4:0]   blend_y;
  logic [7:0]   blend_word;
  logic         blend_last_row;
  logic         blend_last_col;
  logic [127:0] left_side;
  logic [255:0] top_side;

  ofi_stitch_overlap u_overlap (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .node_take      (node_take),
    .node_data      (node_data),
    .node_last      (node_last),
    .node_tile      (node_tile),
    .node_x         (node_x),
    .node_y         (node_y),
    .node_word      (node_word),
    .blend_take     (blend_take),
    .blend_data     (blend_data),
    .blend_x        (blend_x),
    .blend_y        (blend_y),
    .blend_word     (blend_word),
    .blend_last_row (blend_last_row),
    .blend_last_col (blend_last_col),
    .left_side      (left_side),
    .top_side       (top_side)
  );

  // horizontal and vertical blend
  logic        final_valid;
  logic        final_take;
  logic [31:0] final_data;
  logic [4:0]  final_x;
  logic [4:0]  final_y;
  logic [16:0] final_place;

  ofi_stitch_blend u_blend (
    .clk            (clk),
    .rst_n          (rst_n),
    .node_valid     (node_valid),
    .node_take      (node_take),
    .node_data      (node_data),
    .node_tile      (node_tile),
    .node_x         (node_x),
    .node_y         (node_y),
    .node_word      (node_word),
    .left_side      (left_side),
    .top_side       (top_side),
    .blend_take     (blend_take),
    .blend_data     (blend_data),
    .blend_x        (blend_x),
    .blend_y        (blend_y),
    .blend_word     (blend_word),
    .blend_last_row (blend_last_row),
    .blend_last_col (blend_last_col),
    .final_valid    (final_valid),
    .final_take     (final_take),
    .final_data     (final_data),
    .final_x        (final_x),
    .final_y        (final_y),
    .final_place    (final_place)
  );

  // node rows
  logic          pair_done;
  logic          copy_pair;
  logic [1023:0] previous_row;
  logic [1023:0] current_row;
  logic [5:0]    current_count;
  logic [4:0]    previous_y;
  logic [16:0]   previous_place;

  ofi_stitch_rows u_rows (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .final_valid (final_valid),
    .final_take  (final_take),
    .final_data  (final_data),
    .final_x     (final_x),
    .final_y     (final_y),
    .final_place (final_place),
    .pair_done   (pair_done),
    .copy_pair   (copy_pair),
    .previous_row    (previous_row),
    .current_row     (current_row),
    .current_count   (current_count),
    .previous_y      (previous_y),
    .previous_place  (previous_place)
  );

  // 2x upsampling
  logic         beat_valid;
  logic         beat_ready;
  logic [101:0] beat_sums;
  logic         beat_last;
  logic         beat_user;
  logic         beat_final;

  ofi_stitch_upsample u_upsample (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .copy_pair  (copy_pair),
    .pair_done  (pair_done),
    .previous_row   (previous_row),
    .current_row    (current_row),
    .current_count  (current_count),
    .previous_y     (previous_y),
    .previous_place (previous_place),
    .beat_ready (beat_ready),
    .beat_valid (beat_valid),
    .beat_sums  (beat_sums),
    .beat_last  (beat_last),
    .beat_user  (beat_user),
    .beat_final (beat_final)
  );

  // packing and output
  ofi_stitch_pack u_pack (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_sums     (beat_sums),
    .beat_last     (beat_last),
    .beat_user     (beat_user),
    .beat_final    (beat_final),
    .fo_data       (fo_data),
    .fo_valid      (fo_valid),
    .fo_last       (fo_last),
    .fo_user       (fo_user),
    .fo_ready      (fo_ready),
    .st_frame_done (st_frame_done)
  );

  // scan chains are stitched in the layout flow
  assign scan_out = 8'd0;

endmodule
