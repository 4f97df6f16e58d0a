module ofi_read_cross (
  input  logic         pclk,
  input  logic         p_rst_n,
  input  logic         p_core_reset,
  input  logic         p_want,
  input  logic [1:0]   p_select,
  output logic         p_done,
  output logic [31:0]  p_data,

  input  logic         clk,
  input  logic         c_rst_n,
  input  logic         c_apb_reset,
  input  logic [127:0] c_counters
);

  logic        req;
  logic        req_seen;
  logic        ack;
  logic        ack_seen;
  logic [31:0] value;

  // apb side
  ofi_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  always_ff @(posedge pclk) begin
    if (!p_rst_n) begin
      req <= 1'b0;
    end else if (p_core_reset) begin
      req <= 1'b0;
    end else if (req) begin
      req <= !ack_seen;
    end else begin
      req <= p_want && !ack_seen;
    end
  end

  assign p_done = req && ack_seen;
  assign p_data = value;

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
    end else if (c_apb_reset) begin
      ack <= 1'b0;
    end else if (req_seen && !ack) begin
      ack <= 1'b1;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

  // no reset: a value in flight must stay put while the core resets
  always_ff @(posedge clk) begin
    if (c_rst_n && !c_apb_reset && req_seen && !ack) begin
      value <= c_counters[32*p_select +: 32];
    end
  end

endmodule
