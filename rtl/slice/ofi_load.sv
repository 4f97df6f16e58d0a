module ofi_load (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] dl_data,
  input  logic         dl_valid,
  input  logic [1:0]   dl_kind,
  input  logic         dl_last,
  output logic         dl_credit,
  input  logic [31:0]  cfg_fit_thresh,
  // credit requests from the tile control
  input  logic         edge_credit_request,
  input  logic         seed_credit_request,
  // edge memory write port
  output logic         edge_we,
  output logic [7:0]   edge_addr,
  output logic [31:0]  edge_wdata,
  // seed memory write port, and the seeds of the tile so far
  output logic         seed_we,
  output logic [7:0]   seed_addr,
  output logic [33:0]  seed_wdata,
  output logic [8:0]   seed_count,
  output logic         seeds_closed,
  // edge tile state
  output logic         edges_loaded,
  input  logic         edges_taken,
  output logic [31:0]  tile_thresh
);

  // assertions start at the first reset, since the state before it is random
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  logic        edge_beat;
  logic        seed_beat;
  logic        marker_beat;
  logic [5:0]  beat;
  logic [95:0] staged;
  logic [2:0]  staged_valid;
  logic [5:0]  staged_beat;
  logic [1:0]  staged_word;
  logic        edge_pending;
  logic        seed_pending;
  logic        edge_open;
  logic        seed_open;
  logic        after_reset;
  logic [31:0] thresh_sample;
  logic        first_beat;
  logic        beat_clk;
  logic        thresh_clk;

  assign edge_beat = dl_valid && dl_kind == 2'd0;
  assign seed_beat = dl_valid && dl_kind == 2'd1;
  assign marker_beat = dl_valid && dl_kind == 2'd2;

  // word 0 goes straight from dl_ to the memory, words 1 to 3 from the
  // staging register on the three following edges; beats are four cycles
  // apart, so the registered word count alone picks address and data
  assign edge_we = edge_beat || staged_valid[0];
  assign edge_addr = staged_valid[0] ? {staged_beat, staged_word} : {beat, 2'd0};
  assign edge_wdata = staged_valid[0] ? staged[31:0] : dl_data[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= '0;
    end else if (edge_beat) begin
      staged_valid <= 3'b111;
    end else begin
      staged_valid <= staged_valid >> 1;
    end
  end

  // the gates are also open in reset, so registers keep their load condition
  ofi_icg u_gate_beat (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (edge_beat),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (edge_beat) begin
      beat <= beat + 6'd1;
    end
  end

  // the staging register loads dl_ in every cycle between beats, which keeps
  // dl_valid off its enables
  always_ff @(posedge clk) begin
    if (staged_valid[0]) begin
      staged <= staged >> 32;
      staged_word <= staged_word + 2'd1;
    end else begin
      staged <= dl_data[127:32];
      staged_beat <= beat;
      staged_word <= 2'd1;
    end
  end

  // the tile is loaded once word 3 of beat 63 is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edges_loaded <= 1'b0;
    end else if (staged_valid == 3'b001 && staged_beat == 6'd63) begin
      edges_loaded <= 1'b1;
    end else if (edges_taken) begin
      edges_loaded <= 1'b0;
    end
  end

  // threshold of the first beat, taken a cycle later from a copy
  always_ff @(posedge clk) begin
    thresh_sample <= cfg_fit_thresh;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_beat <= 1'b0;
    end else begin
      first_beat <= edge_beat && beat == 6'd0;
    end
  end

  ofi_icg u_gate_thresh (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (first_beat),
    .test_en (scan_en),
    .gclk    (thresh_clk)
  );

  always_ff @(posedge thresh_clk) begin
    if (!rst_n) begin
      tile_thresh <= '0;
    end else if (first_beat) begin
      tile_thresh <= thresh_sample;
    end
  end

  // seeds are written at the edge after the beat; a count of 256 is full.
  // The count clears with the request for the next seed credit, before the
  // next tile's sweep can start reading.
  assign seed_we = seed_beat && !seed_count[8];
  assign seed_addr = seed_count[7:0];
  assign seed_wdata = dl_data[33:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_count <= '0;
      seeds_closed <= 1'b0;
    end else if (seed_credit_request) begin
      seed_count <= '0;
      seeds_closed <= 1'b0;
    end else begin
      if (seed_we) begin
        seed_count <= seed_count + 9'd1;
      end
      if ((seed_beat && dl_last) || marker_beat) begin
        seeds_closed <= 1'b1;
      end
    end
  end

  // credits, one pulse a cycle, edge first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_reset <= 1'b1;
      edge_pending <= 1'b0;
      seed_pending <= 1'b0;
      dl_credit <= 1'b0;
      edge_open <= 1'b0;
      seed_open <= 1'b0;
    end else begin
      after_reset <= 1'b0;
      dl_credit <= edge_pending || seed_pending;
      if (edge_pending) begin
        edge_pending <= edge_credit_request;
        edge_open <= 1'b1;
      end else begin
        edge_pending <= edge_credit_request || after_reset;
      end
      if (seed_pending && !edge_pending) begin
        seed_pending <= seed_credit_request;
        seed_open <= 1'b1;
      end else begin
        seed_pending <= seed_pending || seed_credit_request || after_reset;
      end
      if (edge_beat && beat == 6'd63) begin
        edge_open <= edge_pending;
      end
      if ((seed_beat && dl_last) || marker_beat) begin
        seed_open <= seed_pending && !edge_pending;
      end
    end
  end

  // no beat without a credit of its kind
  property edge_beat_credited;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      edge_beat |-> edge_open;
  endproperty
  assert property (edge_beat_credited);

  property seed_beat_credited;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      (seed_beat || marker_beat) |-> seed_open;
  endproperty
  assert property (seed_beat_credited);

  // word 0 at the edge after the beat, words 1 to 3 at the next three edges,
  // unless a reset came between
  property edge_word_first;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      edge_beat |-> edge_we && edge_addr == {beat, 2'd0} && edge_wdata == dl_data[31:0];
  endproperty
  assert property (edge_word_first);

  property edge_word_second;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      $past(edge_beat) && $past(rst_n) |-> edge_we && edge_addr == {$past(beat), 2'd1}
                           && edge_wdata == $past(dl_data[63:32]);
  endproperty
  assert property (edge_word_second);

  property edge_word_third;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      $past(edge_beat, 2) && $past(rst_n, 2) && $past(rst_n) |-> edge_we && edge_addr == {$past(beat, 2), 2'd2}
                              && edge_wdata == $past(dl_data[95:64], 2);
  endproperty
  assert property (edge_word_third);

  property edge_word_fourth;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      $past(edge_beat, 3) && $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n) |-> edge_we && edge_addr == {$past(beat, 3), 2'd3}
                              && edge_wdata == $past(dl_data[127:96], 3);
  endproperty
  assert property (edge_word_fourth);

endmodule
