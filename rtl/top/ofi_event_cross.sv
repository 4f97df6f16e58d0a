module ofi_event_cross (
  input  logic       clk,
  input  logic       c_rst_n,
  input  logic       c_apb_reset,
  input  logic [4:0] c_events,

  input  logic       pclk,
  input  logic       p_rst_n,
  input  logic       p_core_reset,
  output logic [4:0] p_events
);

  logic [4:0] gathered;
  logic [4:0] carried;
  logic       req;
  logic       req_seen;
  logic       ack;
  logic       ack_seen;
  logic       send;

  // core side
  ofi_sync u_ack_sync (
    .clk   (clk),
    .rst_n (c_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  assign send = !c_apb_reset && !req && !ack_seen && gathered != 5'd0;

  always_ff @(posedge clk) begin
    if (!c_rst_n) begin
      gathered <= 5'd0;
      req <= 1'b0;
    end else begin
      gathered <= send ? c_events : gathered | c_events;
      if (c_apb_reset) begin
        req <= 1'b0;
      end else if (send) begin
        req <= 1'b1;
      end else if (ack_seen) begin
        req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c_rst_n && send) begin
      carried <= gathered;
    end
  end

  // apb side
  ofi_sync u_req_sync (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (req),
    .q     (req_seen)
  );

  always_ff @(posedge pclk) begin
    if (!p_rst_n) begin
      ack <= 1'b0;
    end else if (p_core_reset) begin
      ack <= 1'b0;
    end else if (req_seen && !ack) begin
      ack <= 1'b1;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

  assign p_events = (req_seen && !ack && !p_core_reset) ? carried : 5'd0;

endmodule
