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
  output logic [1023:0] previous_row,
  output logic [1023:0] current_row,
  output logic [5:0]    current_count,
  output logic [4:0]    previous_y,
  output logic [16:0]   previous_place
);

  logic        current_full;
  logic        copy;
  logic [4:0]  current_y;
  logic [16:0] current_place;

  // the previous row is replaced once the upsampling is done with it
  assign current_full = current_count[5];
  assign copy = current_full & pair_done;
  assign copy_pair = copy & ({1'b0, current_y} < current_place[16:11]);
  assign final_take = final_valid & ((final_x != 5'd0) | (current_count == 6'd0) | copy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_count <= 6'd0;
    end else if (copy) begin
      current_count <= {5'd0, final_take};
    end else if (final_take) begin
      current_count <= current_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    // one compare a slot: a variable part-select write is read wrongly by
    // the open synthesis front end that the mutant and coverage checks use
    for (int slot = 0; slot < 32; slot++) begin
      if (final_take && final_x == 5'(slot)) begin
        current_row[32 * slot +: 32] <= final_data;
      end
    end
    if (final_take && final_x == 5'd0) begin
      current_y <= final_y;
      current_place <= final_place;
    end
    if (copy) begin
      previous_row <= current_row;
      previous_y <= current_y;
      previous_place <= current_place;
    end
  end

endmodule
