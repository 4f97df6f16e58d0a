module ofi_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  // list banks, four results a word at node 4q
  input  logic [3:0]   banks_busy,
  output logic [3:0]   bank_ce,
  output logic [7:0]   bank_addr,
  input  logic [511:0] bank_rdata,
  // words read so far, for the next tile's first sweep
  output logic [8:0]   words_read,
  output logic         reading,
  output logic         busy,
  // result link
  output logic [31:0]  cl_data,
  output logic         cl_valid,
  output logic         cl_last,
  input  logic         cl_ready
);

  logic         active;
  logic [9:0]   node;
  logic [1:0]   bank;
  logic         fetch;
  logic         fetch_wait;
  logic [1:0]   wait_bank;
  logic         wait_last;
  logic [127:0] ring_data [2];
  logic         ring_last [2];
  logic [1:0]   ring_count;
  logic         write_slot;
  logic         read_slot;
  logic [1:0]   piece;
  logic         push;
  logic         pop;
  logic         word_done;
  logic         done;

  // one word a fetch, in a cycle the sweep leaves its bank alone
  assign node = {words_read[7:0], 2'd0};
  assign bank = node[6:5];
  assign reading = active && !words_read[8];
  assign busy = active;
  assign fetch = reading && !banks_busy[bank]
              && ({1'b0, ring_count} + {2'b0, fetch_wait}) < 3'd2;

  always_comb begin
    bank_ce = '0;
    bank_ce[bank] = fetch;
  end

  assign bank_addr = {node[9:7], node[4:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      words_read <= '0;
      fetch_wait <= 1'b0;
    end else begin
      fetch_wait <= fetch;
      if (start) begin
        active <= 1'b1;
        words_read <= '0;
      end else if (done) begin
        active <= 1'b0;
      end else if (fetch) begin
        words_read <= words_read + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      wait_bank <= bank;
      wait_last <= words_read == 9'd255;
    end
  end

  // ring of two words, then the link register, one result a cycle
  assign push = fetch_wait;
  assign pop = ring_count != 2'd0 && (!cl_valid || cl_ready);
  assign word_done = pop && piece == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_count <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      piece <= '0;
    end else begin
      ring_count <= ring_count + {1'b0, push} - {1'b0, word_done};
      if (push) begin
        write_slot <= !write_slot;
      end
      if (word_done) begin
        read_slot <= !read_slot;
      end
      if (pop) begin
        piece <= piece + 2'd1;
      end
    end
  end

  // the gates are also open in reset, so registers keep their load condition
  for (genvar slot = 0; slot < 2; slot++) begin : g_ring
    logic         load;
    logic         slot_clk;
    logic [127:0] data_q;
    logic         last_q;

    assign load = push && write_slot == 1'(slot);

    ofi_icg u_gate_slot (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (load),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (load) begin
        data_q <= bank_rdata[128*wait_bank +: 128];
        last_q <= wait_last;
      end
    end

    assign ring_data[slot] = data_q;
    assign ring_last[slot] = last_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cl_valid <= 1'b0;
      cl_last <= 1'b0;
    end else if (pop) begin
      cl_valid <= 1'b1;
      cl_last <= ring_last[read_slot] && piece == 2'd3;
    end else if (cl_ready) begin
      cl_valid <= 1'b0;
      cl_last <= 1'b0;
    end
  end

  // the port register stays on the free clock, which the cl_ budget assumes
  always_ff @(posedge clk) begin
    if (pop) begin
      cl_data <= ring_data[read_slot][32*piece +: 32];
    end
  end

  assign done = cl_valid && cl_ready && cl_last;

endmodule
