module ofi_cfg_cross (
  input  logic        pclk,
  input  logic        p_rst_n,
  input  logic        p_core_reset,
  input  logic        p_write,
  input  logic [54:0] p_values,
  output logic        p_pending,

  input  logic        clk,
  input  logic        c_rst_n,
  input  logic        c_apb_reset,
  output logic [54:0] c_values,
  output logic        c_valid
);

  localparam logic [54:0] RESET_VALUES = {32'h0000_1000, 6'(960), 6'(540), 6'd35, 5'd20};

  logic        pend;
  logic        req;
  logic        req_seen;
  logic        ack;
  logic        ack_seen;
  logic        start;
  logic [54:0] hold;

  // apb side
  ofi_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  assign start = !p_core_reset && !req && pend && !ack_seen;

  // pend comes out of reset set, and every release sends the registers
  always_ff @(posedge pclk) begin
    if (!p_rst_n) begin
      pend <= 1'b1;
      req <= 1'b0;
    end else if (p_core_reset) begin
      pend <= 1'b1;
      req <= 1'b0;
    end else begin
      if (start) begin
        req <= 1'b1;
        pend <= 1'b0;
      end else if (req && ack_seen) begin
        req <= 1'b0;
      end
      if (p_write) begin
        pend <= 1'b1;
      end
    end
  end

  // held from the request until the next one, which keeps it still while the core samples it
  always_ff @(posedge pclk) begin
    if (p_rst_n && start) begin
      hold <= p_values;
    end
  end

  // reads 0 while the core is held in reset, and 1 from its release until the transfer ends
  assign p_pending = (pend || req) && !p_core_reset;

  // core side
  ofi_sync u_req_sync (
    .clk   (clk),
    .rst_n (c_rst_n),
    .d     (req),
    .q     (req_seen)
  );

  always_ff @(posedge clk) begin
    if (!c_rst_n) begin
      ack <= 1'b0;
      c_valid <= 1'b0;
      c_values <= RESET_VALUES;
    end else if (c_apb_reset) begin
      ack <= 1'b0;
    end else if (req_seen && !ack) begin
      ack <= 1'b1;
      c_valid <= 1'b1;
      c_values <= hold;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

endmodule
