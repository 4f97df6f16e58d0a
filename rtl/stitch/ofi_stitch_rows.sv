module ofi_stitch_rows (
  input  logic          clk,
  input  logic          rst_n,

  // final nodes in raster order
  input  logic          final_valid,
  output logic          final_take,
  input  logic [31:0]   final_data,
  input  logic [4:0]    final_x,
  input  logic [4:0]    final_y,
  input  logic [16:0]   final_place,

  // node rows for the upsampling
  input  logic          pair_done,
  output logic          copy_pair,
  output logic [1023:0] prev_row,
  output logic [1023:0] cur_row,
  output logic [5:0]    cur_count,
  output logic [4:0]    prev_y,
  output logic [16:0]   prev_place
);

  logic        cur_full;
  logic        copy;
  logic [4:0]  cur_y;
  logic [16:0] cur_place;

  // the previous row is replaced once the upsampling is done with it
  assign cur_full = cur_count[5];
  assign copy = cur_full & pair_done;
  assign copy_pair = copy & ({1'b0, cur_y} < cur_place[16:11]);
  assign final_take = final_valid & ((final_x != 5'd0) | (cur_count == 6'd0) | copy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_count <= 6'd0;
    end else if (copy) begin
      cur_count <= {5'd0, final_take};
    end else if (final_take) begin
      cur_count <= cur_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (final_take) begin
      cur_row[32 * final_x +: 32] <= final_data;
    end
    if (final_take && final_x == 5'd0) begin
      cur_y <= final_y;
      cur_place <= final_place;
    end
    if (copy) begin
      prev_row <= cur_row;
      prev_y <= cur_y;
      prev_place <= cur_place;
    end
  end

endmodule
