module ofi_frame_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int EDGE_MAX = 2048;
  localparam int SEED_MAX = 4096;
  localparam int FLOW_MAX = 32768;

  // Inputs change this long after the clock edge, as in the top bench.
  localparam real SKEW = 0.1;

  localparam logic [11:0] FIT_THRESH = 12'h004;
  localparam logic [11:0] FRAME_SIZE = 12'h008;
  localparam logic [11:0] TILE_GRID = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [127:0] s_edge_tdata = '0;
  logic         s_edge_tvalid = 1'b0;
  logic         s_edge_tready;
  logic         s_edge_tlast = 1'b0;
  logic [4:0]   s_edge_tuser = '0;
  logic [63:0]  s_seed_tdata = '0;
  logic         s_seed_tvalid = 1'b0;
  logic         s_seed_tready;
  logic         s_seed_tlast = 1'b0;
  logic         s_seed_tuser = 1'b0;
  logic [127:0] m_flow_tdata;
  logic         m_flow_tvalid;
  logic         m_flow_tready = 1'b0;
  logic         m_flow_tlast;
  logic         m_flow_tuser;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [8:0]   scan_out;

  ofi_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_edge_tdata  (s_edge_tdata),
    .s_edge_tvalid (s_edge_tvalid),
    .s_edge_tready (s_edge_tready),
    .s_edge_tlast  (s_edge_tlast),
    .s_edge_tuser  (s_edge_tuser),
    .s_seed_tdata  (s_seed_tdata),
    .s_seed_tvalid (s_seed_tvalid),
    .s_seed_tready (s_seed_tready),
    .s_seed_tlast  (s_seed_tlast),
    .s_seed_tuser  (s_seed_tuser),
    .m_flow_tdata  (m_flow_tdata),
    .m_flow_tvalid (m_flow_tvalid),
    .m_flow_tready (m_flow_tready),
    .m_flow_tlast  (m_flow_tlast),
    .m_flow_tuser  (m_flow_tuser),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  int frame = 9;
  int number = 5;
  int seed = 1;
  int stall_percent = 0;
  real period_ns = 1.122;
  logic [63:0] random_state;

  logic [135:0] edge_mem [EDGE_MAX];
  logic [67:0]  seed_mem [SEED_MAX];
  logic [131:0] flow_mem [FLOW_MAX];
  logic [31:0]  info [9];

  bit started = 1'b0;
  int flow_beats = 0;
  longint cycle = 0;
  bit waiting = 1'b0;
  logic [129:0] waiting_beat;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (frame %02d, %0.3f ns, cycle %0d)", reason, frame, $realtime, cycle);
    $error("%s", reason);
    $finish;
  endtask

  function automatic int random_percent();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state[63:32] % 100);
  endfunction

  task automatic load_case();
    string base;
    int handle;
    base = $sformatf("tests/cases/frame_%02d", frame);
    foreach (info[line]) info[line] = 'x;
    handle = $fopen({base, ".info.hex"}, "r");
    if (handle == 0) fail($sformatf("missing case file %s.info.hex", base));
    $fclose(handle);
    $readmemh({base, ".info.hex"}, info);
    if ($isunknown(info[8]) || info[0] > EDGE_MAX || info[1] > SEED_MAX || info[2] > FLOW_MAX || info[0] != 64 * info[8])
      fail($sformatf("frame %02d info missing or out of range", frame));
    $readmemh({base, ".edge.hex"}, edge_mem, 0, info[0] - 1);
    $readmemh({base, ".seed.hex"}, seed_mem, 0, info[1] - 1);
    $readmemh({base, ".flow.hex"}, flow_mem, 0, info[2] - 1);
    if ($isunknown({edge_mem[info[0] - 1], seed_mem[info[1] - 1], flow_mem[info[2] - 1]}) || flow_mem[info[2] - 1][129] !== 1'b1)
      fail($sformatf("frame %02d files shorter than its info", frame));
  endtask

  initial begin : core_clock
    while (!started) #1;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin : apb_clock
    while (!started) #1;
    #3.3;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // APB

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits;
    @(posedge pclk);
    #SKEW;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #SKEW;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      if (++waits > 5000) fail($sformatf("APB access to 0x%03h never completes", address));
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0) fail($sformatf("APB access to 0x%03h ended with pslverr", address));
    #SKEW;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic configure();
    logic [31:0] data;
    int polls;
    apb_access(1'b1, FRAME_SIZE, info[3], data);
    apb_access(1'b1, TILE_GRID, info[4], data);
    apb_access(1'b1, FIT_THRESH, info[5], data);
    polls = 0;
    do begin
      apb_access(1'b0, STATUS, 32'h0, data);
      if (++polls > 2000) fail($sformatf("STATUS stays %h", data));
    end while (data[1:0] != 2'b00);
  endtask

  // streams, frame number in tuser[4:1] and in bits 61:58 of each seed

  task automatic send_edges();
    logic [135:0] line;
    for (int beat = 0; beat < info[0]; beat++) begin
      line = edge_mem[beat];
      s_edge_tdata = line[127:0];
      s_edge_tlast = line[133];
      s_edge_tuser = {4'(number), line[128]};
      s_edge_tvalid = 1'b1;
      do @(posedge clk); while (!s_edge_tready);
      #SKEW;
    end
    s_edge_tvalid = 1'b0;
  endtask

  task automatic send_seeds();
    logic [67:0] line;
    logic [63:0] data;
    for (int beat = 0; beat < info[1]; beat++) begin
      line = seed_mem[beat];
      data = line[63:0];
      data[61:58] = 4'(number);
      s_seed_tdata = data;
      s_seed_tlast = line[65];
      s_seed_tuser = line[64];
      s_seed_tvalid = 1'b1;
      do @(posedge clk); while (!s_seed_tready);
      #SKEW;
    end
    s_seed_tvalid = 1'b0;
  endtask

  // output

  initial begin : flow_sink
    while (!started) #10;
    forever begin
      @(posedge clk);
      #SKEW;
      m_flow_tready = stall_percent == 0 || random_percent() >= stall_percent;
    end
  end

  always @(posedge clk) begin
    if (started && rst_n) begin
      if ($isunknown(m_flow_tvalid)) fail("unknown m_flow_tvalid");
      if (waiting && {m_flow_tvalid, m_flow_tlast, m_flow_tuser, m_flow_tdata} !== {1'b1, waiting_beat})
        fail($sformatf("beat %0d changed or withdrawn before it was taken", flow_beats));
      if (m_flow_tvalid && m_flow_tready) begin
        if (flow_beats >= info[2]) fail("m_flow beat after the frame's last");
        if ({m_flow_tlast, m_flow_tuser, m_flow_tdata} !== flow_mem[flow_beats][129:0])
          fail($sformatf("beat %0d: got tlast %b tuser %b data %h, expected tlast %b tuser %b data %h", flow_beats,
                         m_flow_tlast, m_flow_tuser, m_flow_tdata, flow_mem[flow_beats][129], flow_mem[flow_beats][128],
                         flow_mem[flow_beats][127:0]));
        flow_beats++;
      end
      waiting = m_flow_tvalid && !m_flow_tready;
      waiting_beat = {m_flow_tlast, m_flow_tuser, m_flow_tdata};
    end
  end

  initial begin : main
    void'($value$plusargs("frame=%d", frame));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 64'h2545_F491_4F6C_DD1D ^ 64'(seed);
    load_case();
    $display("frame %02d: %0d tiles, %0d flow beats, seed %0d, stalls %0d%%, clk %0.3f ns", frame, info[8], info[2], seed,
             stall_percent, period_ns);
    started = 1'b1;

    #(60.0 + seed % 10);
    presetn = 1'b1;
    #30.0;
    rst_n = 1'b1;
    configure();
    fork
      send_edges();
      send_seeds();
      wait (flow_beats == info[2]);
      begin
        #(400.0 * info[8] * 1000.0 / 20.0 + 50000.0);
        fail($sformatf("watchdog: %0d of %0d flow beats taken", flow_beats, info[2]));
      end
    join_any
    wait (flow_beats == info[2]);
    repeat (50) @(posedge clk);
    if (m_flow_tvalid !== 1'b0) fail("m_flow_tvalid after the frame's last beat");
    $display("flow beats %0d, cycles %0d", flow_beats, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
