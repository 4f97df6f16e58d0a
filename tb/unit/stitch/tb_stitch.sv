`timescale 1ns / 1ps

module tb_stitch;

  localparam int MAX_NODES = 1 << 20;
  localparam int MAX_BEATS = 1 << 20;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [31:0]  sx_data = '0;
  logic         sx_valid = 1'b0;
  logic         sx_last = 1'b0;
  logic [22:0]  sx_tile = '0;
  logic         sx_ready;
  logic [127:0] fo_data;
  logic         fo_valid;
  logic         fo_last;
  logic         fo_user;
  logic         fo_ready = 1'b0;
  logic         st_frame_done;
  logic [7:0]   scan_out;

  ofi_stitch u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sx_data       (sx_data),
    .sx_valid      (sx_valid),
    .sx_last       (sx_last),
    .sx_tile       (sx_tile),
    .sx_ready      (sx_ready),
    .fo_data       (fo_data),
    .fo_valid      (fo_valid),
    .fo_last       (fo_last),
    .fo_user       (fo_user),
    .fo_ready      (fo_ready),
    .st_frame_done (st_frame_done),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always #0.561 clk = ~clk;

  logic [55:0]  nodes [MAX_NODES];
  logic [131:0] flow [MAX_BEATS];
  logic [31:0]  info [3];
  logic [63:0]  frame_starts [64];
  int           reset_beat;
  int           resets;
  int           frames_expected;
  string        folder;
  int           node_count;
  int           beat_count;
  int           frame_count;
  int           input_gap;
  int           output_stall;
  logic         full_rate;
  int           sent;
  int           received;
  int           compared;
  int           frames_done;
  int           finals_taken;
  int           errors;
  int           cycle;
  int           first_take;
  int           last_take;
  logic         held_valid;
  logic [129:0] held_word;
  logic         final_taken;
  logic         was_running = 1'b1;

  // random share in percent
  function automatic logic chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=DIR");
    end
    if (!$value$plusargs("gap=%d", input_gap)) begin
      input_gap = 0;
    end
    if (!$value$plusargs("stall=%d", output_stall)) begin
      output_stall = 0;
    end
    full_rate = $test$plusargs("rate");
    $readmemh({folder, "/info.hex"}, info);
    node_count = info[0];
    beat_count = info[1];
    frame_count = info[2];
    if (node_count == 0 || node_count > MAX_NODES || beat_count == 0 || beat_count > MAX_BEATS) begin
      $fatal(1, "bad vector counts %0d %0d", node_count, beat_count);
    end
    if (!$value$plusargs("reset=%d", reset_beat)) begin
      reset_beat = -1;
    end
    $readmemh({folder, "/frames.hex"}, frame_starts, 0, frame_count - 1);
    $readmemh({folder, "/nodes.hex"}, nodes, 0, node_count - 1);
    $readmemh({folder, "/flow.hex"}, flow, 0, beat_count - 1);
    $display("stitch bench: %0d nodes, %0d beats, %0d frames, gap %0d%%, stall %0d%%",
             node_count, beat_count, frame_count, input_gap, output_stall);
    // reset changes on falling edges, which keeps it out of a race with the design's gated clocks
    repeat (5) @(posedge clk);
    @(negedge clk) rst_n <= 1'b1;
  end

  // results in, with random gaps
  always @(posedge clk) begin
    if (!rst_n) begin
      sx_valid <= 1'b0;
    end else begin
      if (sx_valid && sx_ready) begin
        sent = sent + 1;
        if (first_take < 0) begin
          first_take = cycle;
        end
        last_take = cycle;
      end
      if (!sx_valid || sx_ready) begin
        if (sent < node_count && !chance(input_gap)) begin
          sx_valid <= 1'b1;
          {sx_last, sx_tile, sx_data} <= nodes[sent];
        end else begin
          sx_valid <= 1'b0;
        end
      end
    end
  end

  // beats out, with random back-pressure
  always @(posedge clk) begin
    cycle = cycle + 1;
    // fo_valid falls at the first edge that sees the reset
    if (!rst_n && !was_running && fo_valid !== 1'b0) begin
      $error("fo_valid %b in reset", fo_valid);
      errors = errors + 1;
    end
    was_running = rst_n;
    if (rst_n) begin
      if (held_valid && {fo_valid, fo_last, fo_user, fo_data} != {1'b1, held_word}) begin
        $error("beat %0d changed while held: %b %h -> %b %h", received, held_word[129], held_word[127:0], fo_valid, fo_data);
        errors = errors + 1;
      end
      if (st_frame_done !== final_taken) begin
        $error("st_frame_done %b after beat %0d, expected %b", st_frame_done, received, final_taken);
        errors = errors + 1;
      end
      final_taken = 1'b0;
      if (st_frame_done) begin
        frames_done = frames_done + 1;
      end
      if (fo_valid && fo_ready) begin
        if (received >= beat_count) begin
          $error("beat %0d beyond the %0d expected", received, beat_count);
          errors = errors + 1;
        end else if ({fo_last, fo_user, fo_data} === flow[received][129:0]) begin
          compared = compared + 1;
        end else begin
          if (errors < 10) begin
            $error("beat %0d: got last %b user %b data %h, expected last %b user %b data %h",
                   received, fo_last, fo_user, fo_data,
                   flow[received][129], flow[received][128], flow[received][127:0]);
          end
          errors = errors + 1;
        end
        if (received < beat_count && flow[received][130]) begin
          final_taken = 1'b1;
          finals_taken = finals_taken + 1;
        end
        received = received + 1;
      end
      held_valid = fo_valid && !fo_ready;
      held_word = {fo_last, fo_user, fo_data};
      fo_ready <= !chance(output_stall);
    end
  end

  // a core reset in mid-frame: the frame is dropped and the next one starts afresh
  initial begin
    int frame;
    resets = 0;
    wait (reset_beat >= 0 && frame_count > 1);
    wait (received >= reset_beat);
    @(posedge clk);
    @(negedge clk) rst_n <= 1'b0;
    repeat (8) @(posedge clk);
    frame = 0;
    while (frame < frame_count - 1 && frame_starts[frame + 1][31:0] <= received) begin
      frame = frame + 1;
    end
    if (frame == frame_count - 1) begin
      $fatal(1, "no frame follows beat %0d", received);
    end
    sent = frame_starts[frame + 1][63:32];
    received = frame_starts[frame + 1][31:0];
    held_valid = 1'b0;
    final_taken = 1'b0;
    resets = 1;
    $display("reset after beat %0d, resuming at frame %0d", reset_beat, frame + 1);
    @(negedge clk) rst_n <= 1'b1;
  end

  initial begin
    sent = 0;
    received = 0;
    compared = 0;
    frames_done = 0;
    finals_taken = 0;
    errors = 0;
    cycle = 0;
    first_take = -1;
    last_take = 0;
    held_valid = 1'b0;
    final_taken = 1'b0;
    wait (rst_n);
    fork
      wait (received == beat_count && sent == node_count);
      begin
        repeat (200 * MAX_BEATS) @(posedge clk);
        $error("time-out: %0d of %0d nodes sent, %0d of %0d beats received", sent, node_count,
               received, beat_count);
        errors = errors + 1;
      end
    join_any
    repeat (50) @(posedge clk);
    if (sent != node_count) begin
      $error("%0d nodes taken, %0d sent", sent, node_count);
      errors = errors + 1;
    end
    if (received != beat_count) begin
      $error("%0d beats received, %0d expected", received, beat_count);
      errors = errors + 1;
    end
    frames_expected = frame_count - resets;
    if (frames_done != frames_expected || finals_taken != frames_expected) begin
      $error("%0d frame-done pulses, %0d frames", frames_done, frames_expected);
      errors = errors + 1;
    end
    $display("stitch bench: %0d beats matched, %0d frames, input cycles %0d for %0d nodes",
             compared, frames_done, last_take - first_take + 1, sent);
    // without gaps or back-pressure every node must be taken in its own cycle
    if (full_rate && last_take - first_take + 1 != sent) begin
      $error("%0d nodes took %0d cycles", sent, last_take - first_take + 1);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
