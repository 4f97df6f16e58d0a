module ofi_core_stats (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   st_zero_node,
  input  logic [3:0]   st_fallback_node,
  input  logic         st_frame_done,
  input  logic         flow_last_taken,
  input  logic         ev_mismatch,
  input  logic         ev_drop,
  input  logic         ev_framing,

  output logic [127:0] counters,
  output logic [4:0]   events
);

  logic [3:0]  zero_in;
  logic [3:0]  fallback_in;
  logic        done_in;
  logic        last_in;
  logic        frame_pending;
  logic        frame_done;
  logic [31:0] zero_nodes;
  logic [31:0] fallback_nodes;
  logic [31:0] frames_done;
  logic [31:0] mismatch_tiles;
  logic [2:0]  zero_sum;
  logic [2:0]  fallback_sum;

  // partition status, registered at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_in <= 4'd0;
      fallback_in <= 4'd0;
      done_in <= 1'b0;
      last_in <= 1'b0;
    end else begin
      zero_in <= st_zero_node;
      fallback_in <= st_fallback_node;
      done_in <= st_frame_done;
      last_in <= flow_last_taken;
    end
  end

  // a frame is done when m_flow takes its last beat, which the egress may
  // still hold after the stitch has reported it; a block has at least two
  // beats, so the next tlast taken after the report is the frame's last
  assign frame_done = last_in && (frame_pending || done_in);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_pending <= 1'b0;
    end else begin
      frame_pending <= (frame_pending || done_in) && !last_in;
    end
  end

  // all four slices can count in the same cycle
  assign zero_sum = 3'(zero_in[0]) + 3'(zero_in[1]) + 3'(zero_in[2]) + 3'(zero_in[3]);
  assign fallback_sum = 3'(fallback_in[0]) + 3'(fallback_in[1]) + 3'(fallback_in[2]) + 3'(fallback_in[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_nodes <= 32'd0;
      fallback_nodes <= 32'd0;
      frames_done <= 32'd0;
      mismatch_tiles <= 32'd0;
    end else begin
      zero_nodes <= zero_nodes + 32'(zero_sum);
      fallback_nodes <= fallback_nodes + 32'(fallback_sum);
      frames_done <= frames_done + 32'(frame_done);
      mismatch_tiles <= mismatch_tiles + 32'(ev_mismatch);
    end
  end

  assign counters = {mismatch_tiles, frames_done, fallback_nodes, zero_nodes};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= 5'd0;
    end else begin
      events <= {ev_framing, ev_drop, frame_done, |zero_in, ev_mismatch};
    end
  end

endmodule
