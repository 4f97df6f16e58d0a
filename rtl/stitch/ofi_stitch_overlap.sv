module ofi_stitch_overlap (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // node entering the blend
  input  logic         node_take,
  input  logic [31:0]  node_data,
  input  logic         node_last,
  input  logic [22:0]  node_tile,
  input  logic [4:0]   node_x,
  input  logic [4:0]   node_y,
  output logic [7:0]   node_word,

  // horizontal blend of a node leaving the vertical blend
  input  logic         blend_take,
  input  logic [31:0]  blend_data,
  input  logic [4:0]   blend_x,
  input  logic [4:0]   blend_y,
  input  logic [7:0]   blend_word,
  input  logic         blend_last_row,
  input  logic         blend_last_col,

  // columns 28 to 31 of the previous tile in this row, and two words of the row above
  output logic [127:0] left_side,
  output logic [255:0] top_side
);

  logic         first_row;
  logic         first_col;
  logic         last_col;
  logic [5:0]   tile_col;

  assign first_row = node_tile[1];
  assign first_col = node_tile[2];
  assign last_col = node_tile[4];
  assign tile_col = node_tile[10:5];

  // word of the overlap rows, four nodes a word
  assign node_word = {tile_col[4:0], 3'b000} - {2'b00, tile_col} + {5'd0, node_x[4:2]};

  // right overlap memory, two halves used in turn by successive tiles
  logic         left_half;
  logic         left_ce;
  logic         left_we;
  logic [6:0]   left_addr;
  logic [63:0]  left_wdata;
  logic [63:0]  left_rdata;
  logic [31:0]  left_hold;
  logic         left_read;
  logic         left_write;
  logic         left_capture;
  logic         left_capture_word;
  logic         left_pending;
  logic         left_pending_word;
  logic         left_hold_clk;
  logic         left_addr_clk;
  logic         left_wdata_clk;
  logic         left_low_clk;
  logic         left_high_clk;
  logic [63:0]  left_low;
  logic [63:0]  left_high;

  assign left_read = node_take & ~first_col & (node_x[4:1] == 4'd0);
  assign left_write = node_take & ~last_col & (node_x[4:2] == 3'd7) & node_x[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_half <= 1'b0;
      left_ce <= 1'b0;
      left_pending <= 1'b0;
      left_capture <= 1'b0;
    end else begin
      if (node_take && node_last) begin
        left_half <= ~left_half;
      end
      left_ce <= left_read | left_write;
      left_pending <= left_read;
      left_capture <= left_pending;
    end
  end

  always_ff @(posedge clk) begin
    left_pending_word <= node_x[0];
    left_capture_word <= left_pending_word;
  end

  // none of these registers has a reset, and reset does not open their gates
  ofi_icg u_gate_left_hold (
    .clk     (clk),
    .rst_n   (1'b1),
    .en      (node_take && node_x[4:2] == 3'd7 && !node_x[0]),
    .test_en (scan_en),
    .gclk    (left_hold_clk)
  );

  ofi_icg u_gate_left_addr (
    .clk     (clk),
    .rst_n   (1'b1),
    .en      (left_read || left_write),
    .test_en (scan_en),
    .gclk    (left_addr_clk)
  );

  // a read and a write are never in the same cycle
  ofi_icg u_gate_left_wdata (
    .clk     (clk),
    .rst_n   (1'b1),
    .en      (left_write),
    .test_en (scan_en),
    .gclk    (left_wdata_clk)
  );

  ofi_icg u_gate_left_low (
    .clk     (clk),
    .rst_n   (1'b1),
    .en      (left_capture && !left_capture_word),
    .test_en (scan_en),
    .gclk    (left_low_clk)
  );

  ofi_icg u_gate_left_high (
    .clk     (clk),
    .rst_n   (1'b1),
    .en      (left_capture && left_capture_word),
    .test_en (scan_en),
    .gclk    (left_high_clk)
  );

  always_ff @(posedge left_hold_clk) begin
    left_hold <= node_data;
  end

  always_ff @(posedge left_addr_clk) begin
    left_we <= !left_read;
    if (left_read) begin
      left_addr <= {~left_half, node_y, node_x[0]};
    end else begin
      left_addr <= {left_half, node_y, node_x[1]};
    end
  end

  always_ff @(posedge left_wdata_clk) begin
    left_wdata <= {node_data, left_hold};
  end

  always_ff @(posedge left_low_clk) begin
    left_low <= left_rdata;
  end

  always_ff @(posedge left_high_clk) begin
    left_high <= left_rdata;
  end

  assign left_side = {left_high, left_low};

  ofi_ram_128x64 u_left (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (left_ce),
    .we      (left_we),
    .addr    (left_addr),
    .wdata   (left_wdata),
    .rdata   (left_rdata)
  );

  // bottom overlap memories, bank r for overlap row r
  logic [3:0]   top_ce;
  logic [3:0]   top_we;
  logic [7:0]   top_addr [4];
  logic [127:0] top_wdata;
  logic [127:0] top_rdata [4];
  logic         top_read;
  logic         top_write;
  logic         top_pending;
  logic [1:0]   top_pending_bank;
  logic         top_pending_slot;
  logic         top_capture;
  logic [1:0]   top_capture_bank;
  logic         top_capture_slot;
  logic [3:0]   top_addr_clk;
  logic [3:0]   top_wdata_clk;
  logic [1:0]   top_side_clk;

  assign top_read = node_take & ~first_row & (node_y[4:2] == 3'd0) & (node_x[1:0] == 2'd0);
  // word 7 still holds the row above for the next tile of this row, which has yet to read it
  assign top_write = blend_take & ~blend_last_row & (blend_y[4:2] == 3'd7) & (blend_x[1:0] == 2'd3)
                   & (blend_x[4:2] != 3'd7 | blend_last_col);

  // a read (rows 0 to 3) and a write (rows 28 to 31) never meet in one bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_ce <= 4'd0;
      top_pending <= 1'b0;
      top_capture <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        top_ce[bank] <= (top_read & (node_y[1:0] == 2'(bank))) | (top_write & (blend_y[1:0] == 2'(bank)));
      end
      top_pending <= top_read;
      top_capture <= top_pending;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      top_we[bank] <= top_write & (blend_y[1:0] == 2'(bank));
    end
    top_pending_bank <= node_y[1:0];
    top_pending_slot <= node_x[2];
    top_capture_bank <= top_pending_bank;
    top_capture_slot <= top_pending_slot;
  end

  // address, write data and capture gates, none opened in reset
  for (genvar bank = 0; bank < 4; bank++) begin : g_top_addr
    logic       bank_read;
    logic [7:0] addr_q;

    assign bank_read = top_read && node_y[1:0] == 2'(bank);

    ofi_icg u_gate_top_addr (
      .clk     (clk),
      .rst_n   (1'b1),
      .en      (bank_read || (top_write && blend_y[1:0] == 2'(bank))),
      .test_en (scan_en),
      .gclk    (top_addr_clk[bank])
    );

    always_ff @(posedge top_addr_clk[bank]) begin
      addr_q <= bank_read ? node_word : blend_word;
    end

    assign top_addr[bank] = addr_q;
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_top_wdata
    logic [31:0] data_q;

    ofi_icg u_gate_top_wdata (
      .clk     (clk),
      .rst_n   (1'b1),
      .en      (blend_take && blend_y[4:2] == 3'd7 && blend_x[1:0] == 2'(slot)),
      .test_en (scan_en),
      .gclk    (top_wdata_clk[slot])
    );

    always_ff @(posedge top_wdata_clk[slot]) begin
      data_q <= blend_data;
    end

    assign top_wdata[32 * slot +: 32] = data_q;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_top_side
    logic [127:0] side_q;

    ofi_icg u_gate_top_side (
      .clk     (clk),
      .rst_n   (1'b1),
      .en      (top_capture && top_capture_slot == 1'(slot)),
      .test_en (scan_en),
      .gclk    (top_side_clk[slot])
    );

    always_ff @(posedge top_side_clk[slot]) begin
      side_q <= top_rdata[top_capture_bank];
    end

    assign top_side[128 * slot +: 128] = side_q;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_top
    ofi_ram_256x128 u_top (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (top_ce[bank]),
      .we      (top_we[bank]),
      .addr    (top_addr[bank]),
      .wdata   (top_wdata),
      .rdata   (top_rdata[bank])
    );
  end

endmodule
