module ofi_div_flow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  phase,
  input  logic [31:0] thresh,
  input  logic [49:0] det,
  input  logic [66:0] num_u,
  input  logic [66:0] num_v,
  input  logic [10:0] sum_w,
  input  logic [24:0] sum_u,
  input  logic [24:0] sum_v,
  output logic [15:0] flow_u,
  output logic [15:0] flow_v,
  output logic        flow_zero,
  output logic        flow_fallback
);

  logic               zero;
  logic               fallback;
  logic               zero_next;
  logic               fallback_next;
  logic signed [66:0] numer_u;
  logic signed [66:0] numer_v;
  logic [66:0]        mag_u;
  logic [66:0]        mag_v;
  logic [50:0]        divisor;
  logic [66:0]        state_u;
  logic [66:0]        state_v;
  logic [66:0]        next_u;
  logic [66:0]        next_v;
  logic               neg_u;
  logic               neg_v;
  logic               load;
  logic               case_clk;

  // restoring step on {remainder[50:0], numerator bits and quotient[15:0]}
  function automatic logic [66:0] div_step(input logic [66:0] state, input logic [50:0] den);
    logic [51:0] trial;
    logic [52:0] diff;
    trial = {state[66:16], state[15]};
    diff = {1'b0, trial} - {2'b00, den};
    if (diff[52]) begin
      div_step = {trial[50:0], state[14:0], 1'b0};
    end else begin
      div_step = {diff[50:0], state[14:0], 1'b1};
    end
  endfunction

  // a negative numerator n is divided as ~n, and the quotient inverted back
  function automatic logic [15:0] flow_value(input logic [15:0] quotient, input logic neg);
    logic [15:0] limited;
    limited = quotient[15] ? 16'h7FFF : {1'b0, quotient[14:0]};
    flow_value = neg ? ~limited : limited;
  endfunction

  // case of the node at phase 2, numerators and divisor at phase 3
  assign zero_next = (sum_w == '0);
  assign fallback_next = (det == '0) || (det < 50'(thresh));

  always_ff @(posedge clk) begin
    if (phase == 3'd2) begin
      zero <= zero_next;
      fallback <= fallback_next;
    end
  end

  assign numer_u = fallback ? 67'($signed(sum_u)) : num_u;
  assign numer_v = fallback ? 67'($signed(sum_v)) : num_v;

  assign mag_u = numer_u ^ {67{numer_u[66]}};
  assign mag_v = numer_v ^ {67{numer_v[66]}};

  // two quotient bits a cycle, the last two straight into the result
  assign next_u = div_step(div_step(state_u, divisor), divisor);
  assign next_v = div_step(div_step(state_v, divisor), divisor);

  assign load = (phase == 3'd3);

  ofi_icg u_gate_case (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (load),
    .test_en (scan_en),
    .gclk    (case_clk)
  );

  always_ff @(posedge case_clk) begin
    flow_zero <= zero;
    flow_fallback <= fallback && !zero;
    neg_u <= numer_u[66];
    neg_v <= numer_v[66];
    divisor <= fallback ? {39'd0, sum_w, 1'b0} : {det, 1'b0};
  end

  always_ff @(posedge clk) begin
    if (load) begin
      state_u <= {1'b0, mag_u[65:0]};
      state_v <= {1'b0, mag_v[65:0]};
    end else begin
      state_u <= next_u;
      state_v <= next_v;
    end
  end

  assign flow_u = flow_zero ? '0 : flow_value(next_u[15:0], neg_u);
  assign flow_v = flow_zero ? '0 : flow_value(next_v[15:0], neg_v);

endmodule
