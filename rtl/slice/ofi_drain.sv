module ofi_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  // list banks, results in bits 31:0
  output logic [3:0]   bank_ce,
  output logic [7:0]   bank_addr,
  input  logic [511:0] bank_rdata,
  // result link
  output logic [31:0]  cl_data,
  output logic         cl_valid,
  output logic         cl_last,
  input  logic         cl_ready,
  output logic         done
);

  localparam int DEPTH = 4;

  logic        active;
  logic [10:0] node;
  logic        fetch;
  logic        fetch_wait;
  logic [1:0]  wait_bank;
  logic        wait_last;
  logic [31:0] queue_data [DEPTH];
  logic        queue_last [DEPTH];
  logic [2:0]  queue_count;
  logic        push;
  logic        pop;
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;

  // reads run ahead of the link by the queue depth
  assign fetch = active && !node[10] && ({1'b0, queue_count} + {3'b0, fetch_wait}) < 4'(DEPTH);

  always_comb begin
    bank_ce = '0;
    bank_ce[node[6:5]] = fetch;
  end

  assign bank_addr = {node[9:7], node[4:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      node <= '0;
      fetch_wait <= 1'b0;
    end else begin
      fetch_wait <= fetch;
      if (start) begin
        active <= 1'b1;
        node <= '0;
      end else if (done) begin
        active <= 1'b0;
      end else if (fetch) begin
        node <= node + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      wait_bank <= node[6:5];
      wait_last <= node[9:0] == 10'd1023;
    end
  end

  // ring of four, then the link register
  assign push = fetch_wait;
  assign pop = queue_count != 3'd0 && (!cl_valid || cl_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {2'b0, push} - {2'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      if (push) begin
        write_slot <= write_slot + 2'd1;
      end
      if (pop) begin
        read_slot <= read_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[write_slot] <= bank_rdata[128*wait_bank +: 32];
      queue_last[write_slot] <= wait_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cl_valid <= 1'b0;
      cl_last <= 1'b0;
    end else if (pop) begin
      cl_valid <= 1'b1;
      cl_last <= queue_last[read_slot];
    end else if (cl_ready) begin
      cl_valid <= 1'b0;
      cl_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      cl_data <= queue_data[read_slot];
    end
  end

  assign done = cl_valid && cl_ready && cl_last;

endmodule
