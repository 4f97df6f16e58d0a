module ofi_stitch_pack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [101:0] beat_sums,
  input  logic         beat_last,
  input  logic         beat_user,
  input  logic         beat_final,

  output logic [127:0] fo_data,
  output logic         fo_valid,
  output logic         fo_last,
  output logic         fo_user,
  input  logic         fo_ready,
  output logic         st_frame_done
);

  // four pixels from the column sums of nodes 2k, 2k+1 and 2k+2
  logic [127:0]       pixels;
  logic signed [17:0] left [2];
  logic signed [17:0] middle [2];
  logic signed [17:0] right [2];
  logic signed [17:0] even_left [2];
  logic signed [17:0] odd_left [2];
  logic signed [17:0] even_right [2];
  logic signed [17:0] odd_right [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      left[half] = 18'(signed'(beat_sums[17 * half +: 17]));
      middle[half] = 18'(signed'(beat_sums[34 + 17 * half +: 17]));
      right[half] = 18'(signed'(beat_sums[68 + 17 * half +: 17]));
      even_left[half] = left[half] + 18'sd1;
      odd_left[half] = left[half] + middle[half] + 18'sd2;
      even_right[half] = middle[half] + 18'sd1;
      odd_right[half] = middle[half] + right[half] + 18'sd2;
      pixels[16 * half +: 16] = even_left[half][16:1];
      pixels[32 + 16 * half +: 16] = odd_left[half][17:2];
      pixels[64 + 16 * half +: 16] = even_right[half][16:1];
      pixels[96 + 16 * half +: 16] = odd_right[half][17:2];
    end
  end

  // output register with a skid entry, ready from a register
  logic         ready;
  logic         accept;
  logic         out_free;
  logic         out_final;
  logic         skid_valid;
  logic         skid_next;
  logic [130:0] skid_word;
  logic [130:0] in_word;
  logic         skid_clk;

  assign in_word = {beat_final, beat_last, beat_user, pixels};
  assign accept = beat_valid & ready;
  assign out_free = ~fo_valid | fo_ready;

  always_comb begin
    skid_next = skid_valid;
    if (out_free) begin
      skid_next = 1'b0;
    end else if (accept) begin
      skid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fo_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
      st_frame_done <= 1'b0;
    end else begin
      if (out_free) begin
        fo_valid <= skid_valid | accept;
      end
      skid_valid <= skid_next;
      ready <= ~skid_next;
      st_frame_done <= fo_valid & fo_ready & out_final;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        {out_final, fo_last, fo_user, fo_data} <= skid_word;
      end else begin
        {out_final, fo_last, fo_user, fo_data} <= in_word;
      end
    end
  end

  // the skid entry has no reset, so its gate stays shut in reset
  ofi_icg u_gate_skid (
    .clk     (clk),
    .rst_n   (1'b1),
    .en      (!out_free && accept),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= in_word;
  end

  assign beat_ready = ready;

endmodule
