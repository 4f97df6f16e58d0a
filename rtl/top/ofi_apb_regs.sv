module ofi_apb_regs (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        core_reset,
  output logic        cfg_write,
  output logic [54:0] cfg_values,
  input  logic        cfg_pending,
  output logic        read_want,
  output logic [1:0]  read_select,
  input  logic        read_done,
  input  logic [31:0] read_data,
  input  logic [4:0]  event_in
);

  localparam logic [31:0] ID_VALUE = 32'h4F46_4901;

  logic [9:0]  word;
  logic        start;
  logic        finish;
  logic        counter_read;
  logic [31:0] local_data;
  logic [31:0] fit_thresh;
  logic [9:0]  frame_width;
  logic [9:0]  frame_height;
  logic [5:0]  tile_cols;
  logic [4:0]  tile_rows;
  logic [4:0]  events;
  logic [4:0]  irq_enable;

  assign word = apb_paddr[11:2];

  // an access starts in its setup phase, or in its access phase if setup fell in reset
  assign start = apb_psel && !apb_pready && !read_want;
  assign finish = apb_psel && apb_penable && apb_pready;
  assign counter_read = !apb_pwrite && word >= 10'h008 && word <= 10'h00B;

  always_comb begin
    case (word)
      10'h000: local_data = ID_VALUE;
      10'h001: local_data = fit_thresh;
      10'h002: local_data = {6'd0, frame_height, 6'd0, frame_width};
      10'h003: local_data = {19'd0, tile_rows, 2'd0, tile_cols};
      10'h004: local_data = {30'd0, cfg_pending, core_reset};
      10'h005: local_data = {27'd0, events};
      10'h006: local_data = {27'd0, irq_enable};
      10'h007: local_data = {27'd0, events & irq_enable};
      default: local_data = 32'd0;
    endcase
  end

  // bus response
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      read_want <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      if (start && counter_read) begin
        if (core_reset) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else begin
          read_want <= 1'b1;
        end
      end else if (start) begin
        apb_pready <= 1'b1;
        apb_prdata <= apb_pwrite ? 32'd0 : local_data;
      end
      if (read_want && core_reset) begin
        read_want <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (read_want && read_done) begin
        read_want <= 1'b0;
        apb_pready <= 1'b1;
        apb_prdata <= read_data;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (start && counter_read) begin
      read_select <= word[1:0];
    end
  end

  // registers
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      fit_thresh <= 32'h0000_1000;
      frame_width <= 10'd960;
      frame_height <= 10'd540;
      tile_cols <= 6'd35;
      tile_rows <= 5'd20;
      irq_enable <= 5'd0;
    end else if (finish && apb_pwrite) begin
      case (word)
        10'h001: fit_thresh <= apb_pwdata;
        10'h002: begin
          frame_width <= apb_pwdata[9:0];
          frame_height <= apb_pwdata[25:16];
        end
        10'h003: begin
          tile_cols <= apb_pwdata[5:0];
          tile_rows <= apb_pwdata[12:8];
        end
        10'h006: irq_enable <= apb_pwdata[4:0];
        default: ;
      endcase
    end
  end

  assign cfg_write = finish && apb_pwrite && word >= 10'h001 && word <= 10'h003;
  // the core needs only the low bits of the frame size
  assign cfg_values = {fit_thresh, frame_width[5:0], frame_height[5:0], tile_cols, tile_rows};

  // events, write 1 to clear
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      events <= 5'd0;
      irq <= 1'b0;
    end else begin
      if (finish && apb_pwrite && word == 10'h005) begin
        events <= (events & ~apb_pwdata[4:0]) | event_in;
      end else begin
        events <= events | event_in;
      end
      irq <= |(events & irq_enable);
    end
  end

endmodule
