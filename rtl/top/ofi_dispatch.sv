module ofi_dispatch (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cfg_valid,
  input  logic [31:0]  cfg_thresh,
  input  logic [5:0]   cfg_width,
  input  logic [5:0]   cfg_height,
  input  logic [5:0]   cfg_cols,
  input  logic [4:0]   cfg_rows,

  input  logic [127:0] s_edge_tdata,
  input  logic         s_edge_tvalid,
  output logic         s_edge_tready,
  input  logic         s_edge_tlast,
  input  logic [4:0]   s_edge_tuser,

  input  logic [63:0]  s_seed_tdata,
  input  logic         s_seed_tvalid,
  output logic         s_seed_tready,
  input  logic         s_seed_tlast,
  input  logic         s_seed_tuser,

  output logic [127:0] dl_data,
  output logic [3:0]   dl_valid,
  output logic [1:0]   dl_kind,
  output logic         dl_last,
  input  logic [3:0]   dl_credit,
  output logic [31:0]  cfg_fit_thresh,

  output logic [3:0]   place_push,
  output logic [22:0]  place_data,
  input  logic [3:0]   place_full,

  output logic         ev_mismatch,
  output logic         ev_drop,
  output logic         ev_framing
);

  localparam logic [1:0] KIND_EDGE = 2'd0;
  localparam logic [1:0] KIND_SEED = 2'd1;
  localparam logic [1:0] KIND_EMPTY = 2'd2;

  logic        edge_take;
  logic        seed_take;
  logic        edge_ready_next;
  logic        seed_ready_next;

  logic        synced;
  logic        edge_stand;
  logic        seed_stand;
  logic [3:0]  frame_gap;
  logic        edge_skip;
  logic        seed_skip;

  logic        pin_edge_valid;
  logic        pin_edge_ready;
  logic        pin_edge_last;
  logic [4:0]  pin_edge_user;
  logic        pin_edge_sent;
  logic        pin_seed_valid;
  logic        pin_seed_ready;
  logic        pin_seed_sof;
  logic [3:0]  pin_seed_frame;

  logic [5:0]  edge_beat;
  logic [1:0]  edge_slice;
  logic [1:0]  edge_space;
  logic [1:0]  edge_space_next;
  logic [9:0]  edge_gap;
  logic        edge_tile_ok;
  logic        edge_run_ok;

  logic        seed_first;
  logic        seed_drop;
  logic [7:0]  seed_count;
  logic [1:0]  seed_slice;
  logic        seed_marker;
  logic        seed_cut;
  logic        seed_tile_ok;
  logic        seed_run_ok;
  logic        seed_sent;
  logic        seed_sent_first;
  logic [1:0]  seed_sent_slice;
  logic        seed_flagged;
  logic        seed_miss;

  logic [1:0]  credit_edge [4];
  logic [1:0]  credit_seed [4];
  logic [3:0]  credit_kind;
  logic [3:0]  credit_in;
  logic [2:0]  ahead;
  logic        ahead_up;
  logic        ahead_down;

  logic [31:0] frame_thresh;
  logic [5:0]  frame_width;
  logic [5:0]  frame_height;
  logic [5:0]  frame_cols;
  logic [4:0]  frame_rows;

  logic        start1;
  logic        start1_sof;
  logic [3:0]  start1_frame;
  logic [1:0]  start1_slice;
  logic        start2;
  logic        start2_sof;
  logic [3:0]  start2_frame;
  logic [1:0]  start2_slice;
  logic        in_frame;
  logic        frame_complete;
  logic [5:0]  tile_col;
  logic [4:0]  tile_row;
  logic [9:0]  tile_x0;
  logic [9:0]  tile_y0;
  logic [9:0]  tile_index;
  logic        last_col;
  logic        last_row;
  logic [5:0]  cols_left;
  logic [5:0]  rows_left;

  logic [9:0]  expect_index [4];
  logic [3:0]  expect_frame [4];

  logic        framing_edge;
  logic        framing_place;
  logic        framing_seed;

  assign edge_take = s_edge_tvalid && s_edge_tready;
  assign seed_take = s_seed_tvalid && s_seed_tready;

  // pin view, one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_edge_valid <= 1'b0;
      pin_edge_ready <= 1'b0;
      pin_edge_sent <= 1'b0;
      pin_seed_valid <= 1'b0;
      pin_seed_ready <= 1'b0;
    end else begin
      pin_edge_valid <= s_edge_tvalid;
      pin_edge_ready <= s_edge_tready;
      pin_edge_sent <= edge_take && synced;
      pin_seed_valid <= s_seed_tvalid;
      pin_seed_ready <= s_seed_tready;
    end
  end

  always_ff @(posedge clk) begin
    pin_edge_last <= s_edge_tlast;
    pin_edge_user <= s_edge_tuser;
    pin_seed_sof <= s_seed_tuser;
    pin_seed_frame <= s_seed_tdata[61:58];
  end

  // stream recovery
  assign edge_stand = pin_edge_valid && pin_edge_user[0] && !pin_edge_ready && !s_edge_tready;
  assign seed_stand = pin_seed_valid && pin_seed_sof && !pin_seed_ready && !s_seed_tready;
  assign frame_gap = pin_edge_user[4:1] - pin_seed_frame;
  assign seed_skip = !synced && edge_stand && seed_stand && frame_gap != 4'd0 && frame_gap <= 4'd8;
  assign edge_skip = !synced && edge_stand && seed_stand && frame_gap > 4'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced <= 1'b0;
    end else if (edge_stand && seed_stand && frame_gap == 4'd0) begin
      synced <= 1'b1;
    end
  end

  // edge admission
  assign edge_space_next = edge_take ? 2'd3 : (edge_space != 2'd0 ? edge_space - 2'd1 : 2'd0);
  assign edge_tile_ok = credit_edge[edge_slice] != 2'd0 && edge_gap == 10'd1023 && !place_full[edge_slice] && ahead != 3'd4;
  assign edge_run_ok = edge_space_next == 2'd0 && (edge_beat != 6'd0 || edge_tile_ok);

  always_comb begin
    if (!cfg_valid) begin
      edge_ready_next = 1'b0;
    end else if (synced) begin
      edge_ready_next = edge_run_ok && s_edge_tvalid;
    end else begin
      // while discarding, a beat is taken only after a cycle on the pins with tready low, in which its start of frame is seen
      edge_ready_next = (s_edge_tvalid && !s_edge_tuser[0] && edge_space_next == 2'd0) || edge_skip;
    end
  end

  // seed admission
  assign seed_tile_ok = credit_seed[seed_slice] != 2'd0 && ahead != 3'd0;

  always_comb begin
    if (seed_take) begin
      seed_run_ok = !s_seed_tlast;
    end else begin
      seed_run_ok = !seed_first || seed_tile_ok;
    end
  end

  always_comb begin
    if (!cfg_valid || edge_ready_next) begin
      seed_ready_next = 1'b0;
    end else if (synced) begin
      seed_ready_next = seed_run_ok;
    end else begin
      seed_ready_next = (s_seed_tvalid && !s_seed_tuser && !s_seed_tready) || seed_skip;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_edge_tready <= 1'b0;
      s_seed_tready <= 1'b0;
      edge_space <= 2'd0;
    end else begin
      s_edge_tready <= edge_ready_next;
      s_seed_tready <= seed_ready_next;
      edge_space <= edge_space_next;
    end
  end

  // ingress register
  assign seed_marker = seed_first && s_seed_tdata[63];
  assign seed_cut = seed_marker || (!seed_first && seed_count == 8'd255);

  always_ff @(posedge clk) begin
    dl_data[127:64] <= s_edge_tdata[127:64];
    dl_data[63:0] <= s_edge_tready ? s_edge_tdata[63:0] : s_seed_tdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl_valid <= 4'd0;
      dl_kind <= KIND_EDGE;
      dl_last <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        dl_valid[s] <= (edge_take && synced && edge_slice == 2'(s))
                    || (seed_take && synced && !seed_drop && seed_slice == 2'(s));
      end
      if (s_edge_tready) begin
        dl_kind <= KIND_EDGE;
        dl_last <= edge_beat == 6'd63;
      end else begin
        dl_kind <= seed_marker ? KIND_EMPTY : KIND_SEED;
        dl_last <= s_seed_tlast || seed_cut;
      end
    end
  end

  // frame settings, taken with the first beat of a frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_thresh <= 32'h0000_1000;
      frame_width <= 6'(960);
      frame_height <= 6'(540);
      frame_cols <= 6'd35;
      frame_rows <= 5'd20;
    end else if (edge_take && synced && edge_beat == 6'd0 && s_edge_tuser[0]) begin
      frame_thresh <= cfg_thresh;
      frame_width <= cfg_width;
      frame_height <= cfg_height;
      frame_cols <= cfg_cols;
      frame_rows <= cfg_rows;
    end
  end

  assign cfg_fit_thresh = frame_thresh;

  // edge beat count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_beat <= 6'd0;
      edge_slice <= 2'd0;
      edge_gap <= 10'd1023;
      start1 <= 1'b0;
      framing_edge <= 1'b0;
    end else begin
      start1 <= pin_edge_sent && edge_beat == 6'd0;
      framing_edge <= pin_edge_sent && ((pin_edge_last != (edge_beat == 6'd63)) || (pin_edge_user[0] && edge_beat != 6'd0));
      if (pin_edge_sent) begin
        edge_beat <= edge_beat + 6'd1;
        if (edge_beat == 6'd63) begin
          edge_slice <= edge_slice + 2'd1;
        end
      end
      // two cycles have passed since the pins took the first beat
      if (pin_edge_sent && edge_beat == 6'd0) begin
        edge_gap <= 10'd2;
      end else if (edge_gap != 10'd1023) begin
        edge_gap <= edge_gap + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pin_edge_sent && edge_beat == 6'd0) begin
      start1_sof <= pin_edge_user[0];
      start1_frame <= pin_edge_user[4:1];
      start1_slice <= edge_slice;
    end
  end

  // tile place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start2 <= 1'b0;
      framing_place <= 1'b0;
      tile_col <= 6'd0;
      tile_row <= 5'd0;
      tile_x0 <= 10'd0;
      tile_y0 <= 10'd0;
      tile_index <= 10'd0;
    end else begin
      start2 <= start1;
      framing_place <= start1 && (start1_sof ? in_frame && !frame_complete : frame_complete);
      if (start1) begin
        if (start1_sof || frame_complete) begin
          tile_col <= 6'd0;
          tile_row <= 5'd0;
          tile_x0 <= 10'd0;
          tile_y0 <= 10'd0;
          tile_index <= 10'd0;
        end else if (last_col) begin
          tile_col <= 6'd0;
          tile_row <= tile_row + 5'd1;
          tile_x0 <= 10'd0;
          tile_y0 <= tile_y0 + 10'd28;
          tile_index <= tile_index + 10'd1;
        end else begin
          tile_col <= tile_col + 6'd1;
          tile_x0 <= tile_x0 + 10'd28;
          tile_index <= tile_index + 10'd1;
        end
      end
    end
  end

  // a tile past the end of the grid starts a frame of its own
  always_ff @(posedge clk) begin
    if (start1) begin
      start2_sof <= start1_sof || frame_complete;
      start2_frame <= start1_frame;
      start2_slice <= start1_slice;
    end
  end

  assign last_col = tile_col == frame_cols - 6'd1;
  assign last_row = {1'b0, tile_row} == {1'b0, frame_rows} - 6'd1;
  // a block is at most 32 nodes, and six bits of the frame size give its size
  assign cols_left = frame_width - tile_x0[5:0];
  assign rows_left = frame_height - tile_y0[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_push <= 4'd0;
      in_frame <= 1'b0;
      frame_complete <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        place_push[s] <= start2 && start2_slice == 2'(s);
      end
      if (start2) begin
        in_frame <= 1'b1;
        frame_complete <= last_col && last_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start2) begin
      place_data[0] <= start2_sof;
      place_data[1] <= tile_row == 5'd0;
      place_data[2] <= tile_col == 6'd0;
      place_data[3] <= last_row;
      place_data[4] <= last_col;
      place_data[10:5] <= tile_col;
      place_data[16:11] <= last_col ? cols_left : 6'd28;
      place_data[22:17] <= last_row ? rows_left : 6'd28;
      expect_index[start2_slice] <= tile_index;
      expect_frame[start2_slice] <= start2_frame;
    end
  end

  // seed tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_first <= 1'b1;
      seed_drop <= 1'b0;
      seed_count <= 8'd0;
      seed_slice <= 2'd0;
    end else if (seed_take && synced) begin
      seed_first <= s_seed_tlast;
      seed_count <= seed_first ? 8'd1 : seed_count + 8'd1;
      if (s_seed_tlast) begin
        seed_drop <= 1'b0;
        seed_slice <= seed_slice + 2'd1;
      end else if (seed_cut) begin
        seed_drop <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_sent <= 1'b0;
      seed_sent_first <= 1'b0;
      framing_seed <= 1'b0;
    end else begin
      seed_sent <= seed_take && synced && !seed_drop;
      seed_sent_first <= seed_take && synced && seed_first;
      framing_seed <= seed_take && synced && (seed_drop || (s_seed_tuser && !seed_first));
    end
  end

  always_ff @(posedge clk) begin
    if (seed_take && seed_first) begin
      seed_sent_slice <= seed_slice;
    end
  end

  // seed tile against its edge tile
  assign seed_miss = dl_data[57:48] != expect_index[seed_sent_slice] || dl_data[61:58] != expect_frame[seed_sent_slice];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_flagged <= 1'b0;
      ev_mismatch <= 1'b0;
    end else begin
      ev_mismatch <= seed_sent && seed_miss && (seed_sent_first || !seed_flagged);
      if (seed_sent) begin
        seed_flagged <= seed_miss || (seed_flagged && !seed_sent_first);
      end
    end
  end

  // credits alternate between the kinds, edge first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 4'd0;
      credit_kind <= 4'd0;
      for (int s = 0; s < 4; s++) begin
        credit_edge[s] <= 2'd0;
        credit_seed[s] <= 2'd0;
      end
    end else begin
      credit_in <= dl_credit;
      for (int s = 0; s < 4; s++) begin
        if (credit_in[s]) begin
          credit_kind[s] <= !credit_kind[s];
        end
        if (credit_in[s] && !credit_kind[s]) begin
          if (!(start1 && start1_slice == 2'(s))) begin
            credit_edge[s] <= credit_edge[s] + 2'd1;
          end
        end else if (start1 && start1_slice == 2'(s)) begin
          credit_edge[s] <= credit_edge[s] - 2'd1;
        end
        if (credit_in[s] && credit_kind[s]) begin
          if (!(seed_take && synced && seed_first && seed_slice == 2'(s))) begin
            credit_seed[s] <= credit_seed[s] + 2'd1;
          end
        end else if (seed_take && synced && seed_first && seed_slice == 2'(s)) begin
          credit_seed[s] <= credit_seed[s] - 2'd1;
        end
      end
    end
  end

  // edge tiles placed and not yet matched by a seed tile
  assign ahead_up = start2;
  assign ahead_down = seed_take && synced && seed_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead <= 3'd0;
    end else if (ahead_up && !ahead_down) begin
      ahead <= ahead + 3'd1;
    end else if (ahead_down && !ahead_up) begin
      ahead <= ahead - 3'd1;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_drop <= 1'b0;
      ev_framing <= 1'b0;
    end else begin
      ev_drop <= (edge_take || seed_take) && !synced;
      ev_framing <= framing_edge || framing_place || framing_seed;
    end
  end

  // link checks, from the first reset on: the state before it is random
  logic       checks_on = 1'b0;
  logic [3:0] edge_beat_link;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assign edge_beat_link = dl_valid & {4{dl_kind == KIND_EDGE}};

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    edge_take && synced |=> dl_valid == 4'(1 << $past(edge_slice)) && dl_kind == KIND_EDGE && dl_data == $past(s_edge_tdata))
    else $error("accepted edge beat not on dl_ in the next cycle");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    seed_take && synced && !seed_drop |=> dl_valid == 4'(1 << $past(seed_slice)) && dl_kind != KIND_EDGE && dl_data[63:0] == $past(s_seed_tdata))
    else $error("accepted seed beat not on dl_ in the next cycle");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    |dl_valid |-> $past(edge_take || seed_take))
    else $error("dl_valid without an accepted beat");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    edge_take && synced && edge_beat == 6'd0 |-> credit_edge[edge_slice] != 2'd0)
    else $error("edge tile sent without an edge credit");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    seed_take && synced && seed_first |-> credit_seed[seed_slice] != 2'd0)
    else $error("seed tile sent without a seed credit");

  for (genvar s = 0; s < 4; s++) begin : g_spacing
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      edge_beat_link[s] |-> !$past(edge_beat_link[s], 1) && !$past(edge_beat_link[s], 2) && !$past(edge_beat_link[s], 3))
      else $error("edge beats to one slice less than 4 cycles apart");
  end

endmodule
