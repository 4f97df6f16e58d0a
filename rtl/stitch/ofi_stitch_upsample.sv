module ofi_stitch_upsample (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // node rows
  input  logic          copy_pair,
  output logic          pair_done,
  input  logic [1023:0] previous_row,
  input  logic [1023:0] current_row,
  input  logic [5:0]    current_count,
  input  logic [4:0]    previous_y,
  input  logic [16:0]   previous_place,

  // column sums of one beat, 17 bits each: {v, u} of nodes 2k, 2k+1, 2k+2
  input  logic          beat_ready,
  output logic          beat_valid,
  output logic [101:0]  beat_sums,
  output logic          beat_last,
  output logic          beat_user,
  output logic          beat_final
);

  logic       active;
  logic       odd;
  logic [3:0] beat;
  logic [3:0] next_beat;
  logic [3:0] last_beat;
  logic [5:0] width;
  logic [5:0] height;
  logic       last_pair;
  logic       clamp_x;
  logic       clamp_y;
  logic       use_cur;
  logic       data_ready;
  logic       issue;
  logic       beat_clk;

  assign width = previous_place[10:5];
  assign height = previous_place[16:11];
  assign last_beat = width[4:1] - 4'd1;
  assign last_pair = ({1'b0, previous_y} == height - 6'd1);

  // frame edges repeat the last node
  assign clamp_x = previous_place[4] & (beat == last_beat);
  assign clamp_y = previous_place[3] & last_pair;

  // odd pixel rows follow the current row as it fills
  assign use_cur = odd & ~clamp_y;
  assign data_ready = ~use_cur | current_count[5] | (current_count > {1'b0, beat, 1'b0} + 6'd2);
  assign issue = active & beat_ready & data_ready;

  // the rows may move on at the edge that takes the pair's last beat, whose reads see the old rows
  assign pair_done = ~active | (issue & odd & (beat == last_beat));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      odd <= 1'b0;
    end else if (copy_pair) begin
      active <= 1'b1;
      odd <= 1'b0;
    end else if (issue && beat == last_beat) begin
      odd <= 1'b1;
      if (odd) begin
        active <= 1'b0;
      end
    end
  end

  ofi_icg u_gate_beat (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (copy_pair || issue),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      beat <= 4'd0;
    end else if (copy_pair || beat == last_beat) begin
      beat <= 4'd0;
    end else begin
      beat <= beat + 4'd1;
    end
  end

  // three nodes of the upper row and of the lower row
  logic [31:0] upper [3];
  logic [31:0] lower [3];
  logic [31:0] current_next;
  logic [16:0] sum_u [3];
  logic [16:0] sum_v [3];

  assign next_beat = beat + 4'd1;

  always_comb begin
    upper[0] = previous_row[64 * beat +: 32];
    upper[1] = previous_row[64 * beat + 32 +: 32];
    upper[2] = previous_row[64 * next_beat +: 32];
    current_next = current_row[64 * next_beat +: 32];
    if (clamp_x) begin
      upper[2] = upper[1];
    end
    lower = upper;
    if (use_cur) begin
      lower[0] = current_row[64 * beat +: 32];
      lower[1] = current_row[64 * beat + 32 +: 32];
      lower[2] = clamp_x ? lower[1] : current_next;
    end
    for (int node = 0; node < 3; node++) begin
      sum_u[node] = {upper[node][15], upper[node][15:0]} + {lower[node][15], lower[node][15:0]};
      sum_v[node] = {upper[node][31], upper[node][31:16]} + {lower[node][31], lower[node][31:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (beat_ready) begin
      beat_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_ready) begin
      for (int node = 0; node < 3; node++) begin
        beat_sums[34 * node +: 17] <= sum_u[node];
        beat_sums[34 * node + 17 +: 17] <= sum_v[node];
      end
      beat_last <= odd & (beat == last_beat) & last_pair;
      beat_user <= previous_place[0] & (previous_y == 5'd0) & ~odd & (beat == 4'd0);
      beat_final <= odd & (beat == last_beat) & last_pair & previous_place[3] & previous_place[4];
    end
  end

endmodule
