module ofi_fit_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [9:0]  push_index,
  input  logic [31:0] push_data,
  input  logic        push_zero,
  input  logic        push_fallback,
  input  logic        pop,
  output logic        head_valid,
  output logic [9:0]  head_index,
  output logic [31:0] head_data,
  output logic        head_zero,
  output logic        head_fallback
);

  localparam int unsigned DEPTH = 5;

  logic [43:0] entry [DEPTH];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [2:0]  count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == 3'(DEPTH - 1)) ? '0 : write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 3'(DEPTH - 1)) ? '0 : read_ptr + 3'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (!push && pop) begin
        count <= count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= {push_fallback, push_zero, push_index, push_data};
    end
  end

  assign head_valid = (count != '0);
  assign {head_fallback, head_zero, head_index, head_data} = entry[read_ptr];

endmodule
