module ofi_stitch_rows (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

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
  logic        count_clk;
  logic [31:0] slot_clk;
  logic        copy_clk;

  // the previous row is replaced once the upsampling is done with it
  assign current_full = current_count[5];
  assign copy = current_full & pair_done;
  assign copy_pair = copy & ({1'b0, current_y} < current_place[16:11]);
  assign final_take = final_valid & ((final_x != 5'd0) | (current_count == 6'd0) | copy);

  ofi_icg u_gate_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (copy || final_take),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      current_count <= 6'd0;
    end else if (copy) begin
      current_count <= {5'd0, final_take};
    end else begin
      current_count <= current_count + 6'd1;
    end
  end

  // a gate for each slot, not opened by reset because the row has none
  for (genvar slot = 0; slot < 32; slot++) begin : g_slot
    logic [31:0] node_q;

    ofi_icg u_gate_slot (
      .clk     (clk),
      .rst_n   (1'b1),
      .en      (final_take && final_x == 5'(slot)),
      .test_en (scan_en),
      .gclk    (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      node_q <= final_data;
    end

    assign current_row[32 * slot +: 32] = node_q;
  end

  // the row's place comes with its first node
  always_ff @(posedge slot_clk[0]) begin
    current_y <= final_y;
    current_place <= final_place;
  end

  ofi_icg u_gate_copy (
    .clk     (clk),
    .rst_n   (1'b1),
    .en      (copy),
    .test_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    previous_row <= current_row;
    previous_y <= current_y;
    previous_place <= current_place;
  end

endmodule
