`timescale 1ps/1ps
module tb_top;

`ifndef TB_RESULTS
  `define TB_RESULTS 1024
`endif
  localparam int RESULTS = `TB_RESULTS;
  localparam int ZEROS_PER_TILE = (RESULTS + 6) / 7;
  localparam int FALLBACKS_PER_TILE = (RESULTS + 4) / 5;

  // ports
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
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  ofi_top dut (.*);

  always #561 clk = !clk;
  initial begin
    #1234;
    forever #5000 pclk = !pclk;
  end

  // stream contents
  typedef struct {
    logic [127:0] data;
    bit           last;
    logic [4:0]   user;
  } edge_beat_t;

  typedef struct {
    logic [63:0] data;
    bit          last;
    bit          sof;
  } seed_beat_t;

  typedef struct {
    int          start;
    bit          sof;
    logic [3:0]  frame;
    int          cols;
    int          rows;
    int          width;
    int          height;
    logic [31:0] thresh;
    logic [31:0] hash;
  } edge_tile_t;

  typedef struct {
    int          start;
    bit          sof;
    logic [3:0]  frame;
    int          index;
    logic [31:0] hash;
  } seed_tile_t;

  edge_beat_t edge_q[$];
  seed_beat_t seed_q[$];
  edge_tile_t edge_tiles[$];
  seed_tile_t seed_tiles[$];

  int errors = 0;
  int edge_since = 100;
  int tile_since = 5000;
  int edge_starts = 0;
  logic [127:0] flow_held;
  bit flow_waiting = 0;
  bit core_reset_seen = 0;
  int edge_pos = 0;
  int seed_pos = 0;
  int edge_stall = 0;
  int seed_stall = 0;
  int flow_stall = 0;
  bit edge_hold = 0;
  bit seed_hold = 0;

  function automatic logic [31:0] mix(input logic [31:0] h, input logic [31:0] v);
    return (h ^ v) * 32'h0100_0193 + 32'h9e37_79b9;
  endfunction

  task automatic fail(input string text);
    errors++;
    $error("%0t: %s", $time, text);
  endtask

  // frame geometry of the next frames added
  int g_cols = 3;
  int g_rows = 2;
  int g_width = 88;
  int g_height = 60;
  logic [31:0] g_thresh = 32'h0000_1000;

  task automatic add_edge_tile(input logic [3:0] frame, input bit sof, input int bad_last, input int bad_sof = -1);
    edge_tile_t t;
    logic [31:0] h = 32'h811c_9dc5;
    t.start = edge_q.size();
    t.sof = sof;
    t.frame = frame;
    t.cols = g_cols;
    t.rows = g_rows;
    t.width = g_width;
    t.height = g_height;
    t.thresh = g_thresh;
    for (int b = 0; b < 64; b++) begin
      edge_beat_t e;
      e.data = {$urandom, $urandom, $urandom, $urandom};
      e.last = bad_last >= 0 ? b == bad_last : b == 63;
      e.user = {frame, (sof && b == 0) || b == bad_sof};
      h = mix(mix(mix(mix(h, e.data[31:0]), e.data[63:32]), e.data[95:64]), e.data[127:96]);
      edge_q.push_back(e);
    end
    t.hash = h;
    edge_tiles.push_back(t);
  endtask

  // seeds < 0 sends the empty-tile marker
  task automatic add_seed_tile(input logic [3:0] frame, input int index, input bit sof, input int seeds);
    seed_tile_t t;
    logic [31:0] h = 32'h811c_9dc5;
    int beats = seeds < 1 ? 1 : seeds;
    t.start = seed_q.size();
    t.sof = sof;
    t.frame = frame;
    t.index = index;
    for (int k = 0; k < beats; k++) begin
      seed_beat_t s;
      s.data = {seeds < 1, 1'b0, frame, 10'(index), 14'd0, 34'({$urandom, $urandom})};
      s.last = k == beats - 1;
      s.sof = sof && k == 0;
      if (k < 256) begin
        h = mix(mix(mix(h, s.data[31:0]), s.data[63:32]), seeds < 1 ? 32'd2 : 32'd1);
      end
      seed_q.push_back(s);
    end
    t.hash = h;
    seed_tiles.push_back(t);
  endtask

  task automatic add_frame(input logic [3:0] frame, input int tiles);
    for (int n = 0; n < tiles; n++) begin
      int seeds = $urandom_range(0, 24);
      add_edge_tile(frame, n == 0, -1);
      add_seed_tile(frame, n, n == 0, seeds == 0 ? -1 : seeds);
    end
  endtask

  // edge source
  always @(posedge clk) begin
    if (s_edge_tvalid && s_edge_tready) begin
      edge_pos++;
    end
    if (!s_edge_tvalid || s_edge_tready) begin
      if (edge_pos < edge_q.size() && !edge_hold && $urandom_range(0, 99) >= edge_stall) begin
        s_edge_tvalid <= 1'b1;
        s_edge_tdata <= edge_q[edge_pos].data;
        s_edge_tlast <= edge_q[edge_pos].last;
        s_edge_tuser <= edge_q[edge_pos].user;
      end else begin
        s_edge_tvalid <= 1'b0;
      end
    end
  end

  // seed source
  always @(posedge clk) begin
    if (s_seed_tvalid && s_seed_tready) begin
      seed_pos++;
    end
    if (!s_seed_tvalid || s_seed_tready) begin
      if (seed_pos < seed_q.size() && !seed_hold && $urandom_range(0, 99) >= seed_stall) begin
        s_seed_tvalid <= 1'b1;
        s_seed_tdata <= seed_q[seed_pos].data;
        s_seed_tlast <= seed_q[seed_pos].last;
        s_seed_tuser <= seed_q[seed_pos].sof;
      end else begin
        s_seed_tvalid <= 1'b0;
      end
    end
  end

  // expected flow, rebuilt after every core reset from where the streams stood
  bit          resync = 1'b1;
  int          reset_edge_pos = 0;
  int          reset_seed_pos = 0;
  int          exp_edge = 0;
  int          exp_seed = 0;
  int          m_cols, m_rows, m_width, m_height;
  logic [31:0] m_thresh;
  int          m_col, m_row, m_index;
  bit          m_complete;
  int          tiles_out = 0;
  int          frames_out = 0;
  int          mismatches = 0;
  int          beat_in_tile = 0;
  logic [31:0] cur_hash;
  logic [22:0] cur_place;

  function automatic int first_sof_edge(input int from_tile, input int pos);
    for (int i = from_tile; i < edge_tiles.size(); i++) begin
      if (edge_tiles[i].sof && edge_tiles[i].start >= pos) return i;
    end
    return -1;
  endfunction

  function automatic int first_sof_seed(input int from_tile, input int pos);
    for (int i = from_tile; i < seed_tiles.size(); i++) begin
      if (seed_tiles[i].sof && seed_tiles[i].start >= pos) return i;
    end
    return -1;
  endfunction

  task automatic do_resync();
    int e = first_sof_edge(0, reset_edge_pos);
    int s = first_sof_seed(0, reset_seed_pos);
    while (e >= 0 && s >= 0) begin
      logic [3:0] gap = edge_tiles[e].frame - seed_tiles[s].frame;
      if (gap == 4'd0) break;
      if (gap <= 4'd8) s = first_sof_seed(s + 1, 0);
      else e = first_sof_edge(e + 1, 0);
    end
    if (e < 0 || s < 0) fail("no synchronisation point in the queued streams");
    exp_edge = e;
    exp_seed = s;
    m_complete = 0;
    resync = 0;
  endtask

  task automatic next_tile();
    edge_tile_t et;
    seed_tile_t st;
    bit sof, last_col, last_row;
    int block_cols, block_rows;
    if (resync) do_resync();
    if (exp_edge >= edge_tiles.size() || exp_seed >= seed_tiles.size()) begin
      fail("flow beat with no tile left to expect");
      return;
    end
    et = edge_tiles[exp_edge++];
    st = seed_tiles[exp_seed++];
    if (et.sof) begin
      m_cols = et.cols;
      m_rows = et.rows;
      m_width = et.width;
      m_height = et.height;
      m_thresh = et.thresh;
    end
    sof = et.sof || m_complete;
    if (sof) begin
      m_col = 0;
      m_row = 0;
      m_index = 0;
    end else if (m_col == m_cols - 1) begin
      m_col = 0;
      m_row++;
      m_index++;
    end else begin
      m_col++;
      m_index++;
    end
    last_col = m_col == m_cols - 1;
    last_row = m_row == m_rows - 1;
    m_complete = last_col && last_row;
    block_cols = last_col ? m_width - 28 * m_col : 28;
    block_rows = last_row ? m_height - 28 * m_row : 28;
    cur_place = {6'(block_rows), 6'(block_cols), 6'(m_col), last_col, last_row, m_col == 0, m_row == 0, sof};
    cur_hash = mix(mix(et.hash, st.hash), m_thresh);
    if (st.index != m_index || st.frame != et.frame) mismatches++;
  endtask

  // flow sink and check
  always @(posedge clk) begin
    if (m_flow_tvalid && m_flow_tready) begin
      if (beat_in_tile == 0) next_tile();
      if (m_flow_tdata[31:0] != cur_hash + beat_in_tile) begin
        fail($sformatf("flow beat %0d of tile %0d: data %h, expected %h", beat_in_tile, tiles_out, m_flow_tdata[31:0], cur_hash + beat_in_tile));
      end
      if (m_flow_tdata[127:105] != cur_place) begin
        fail($sformatf("tile %0d: place %h, expected %h", tiles_out, m_flow_tdata[127:105], cur_place));
      end
      if (m_flow_tlast != (beat_in_tile == RESULTS - 1)) fail("m_flow_tlast out of place");
      if (m_flow_tuser != (beat_in_tile == 0 && cur_place[0])) fail("m_flow_tuser out of place");
      beat_in_tile++;
      if (beat_in_tile == RESULTS) begin
        beat_in_tile = 0;
        tiles_out++;
        if (cur_place[3] && cur_place[4]) frames_out++;
      end
    end
    m_flow_tready <= $urandom_range(0, 99) >= flow_stall;
  end

  // a core reset drops everything in flight
  always @(negedge clk) begin
    if (!dut.core_rst_n) begin
      resync = 1;
      reset_edge_pos = edge_pos;
      reset_seed_pos = seed_pos;
      beat_in_tile = 0;
      tiles_out = 0;
      frames_out = 0;
      mismatches = 0;
      edge_starts = 0;
      tile_since = 5000;
    end
  end

  // protocol monitors

  always @(posedge clk) begin
    edge_since++;
    tile_since++;
    if (dut.core_rst_n) begin
      if (s_edge_tready && s_seed_tready) fail("both treadys high");
      if ((s_edge_tready || s_seed_tready) && !dut.cfg_valid_c) fail("tready before the configuration arrived");
      if (s_edge_tvalid && s_edge_tready) begin
        if (edge_since < 4) fail($sformatf("edge beats %0d cycles apart", edge_since));
        edge_since = 0;
      end
      if (|dut.dl_valid && dut.dl_kind == 2'd0 && dut.u_dispatch.edge_beat == 6'd0 && dut.u_dispatch.pin_edge_sent) begin
        if (tile_since < 1024) fail($sformatf("tile starts %0d cycles apart", tile_since));
        // the beat reached the pins one cycle before dl_
        tile_since = 0;
        if (dut.dl_valid != 4'(1 << (edge_starts % 4))) fail("edge tile sent out of round-robin order");
        edge_starts++;
      end
      if (flow_waiting && (!m_flow_tvalid || m_flow_tdata != flow_held)) fail("m_flow beat changed while waiting");
      flow_waiting = m_flow_tvalid && !m_flow_tready;
      flow_held = m_flow_tdata;
    end else begin
      flow_waiting = 0;
      if (core_reset_seen && (s_edge_tready || s_seed_tready || m_flow_tvalid)) begin
        fail("stream handshake live during core reset");
      end
    end
    core_reset_seen = !dut.core_rst_n;
  end

  bit apb_reset_seen = 0;

  always @(posedge pclk) begin
    if (!dut.apb_rst_n && apb_reset_seen && (apb_pready || irq)) fail("apb_pready or irq high during apb reset");
    apb_reset_seen = !dut.apb_rst_n;
  end

  // apb master
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata, output bit err);
    int wait_cycles = 0;
    // driven and sampled at the falling edge, so the bench never races the registers
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (!apb_pready && wait_cycles < 200) begin
      @(negedge pclk);
      wait_cycles++;
    end
    if (wait_cycles >= 200) fail($sformatf("apb access to %h never ended", addr));
    rdata = apb_prdata;
    err = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    apb(1'b1, addr, data, rdata, err);
    if (err) fail($sformatf("write to %h ended with pslverr", addr));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    bit err;
    apb(1'b0, addr, 32'd0, rdata, err);
    if (err) fail($sformatf("read of %h ended with pslverr", addr));
    else if (rdata !== value) fail($sformatf("read of %h gave %h, expected %h", addr, rdata, value));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, output bit err);
    apb(1'b0, addr, 32'd0, rdata, err);
  endtask

  task automatic set_geometry(input int cols, input int rows, input int width, input int height, input logic [31:0] thresh);
    // every queued frame has started, so the new values belong to the frames added next
    wait (edge_hold || edge_pos >= edge_q.size());
    g_cols = cols;
    g_rows = rows;
    g_width = width;
    g_height = height;
    g_thresh = thresh;
    apb_write(12'h004, thresh);
    apb_write(12'h008, {6'd0, 10'(height), 6'd0, 10'(width)});
    apb_write(12'h00C, {19'd0, 5'(rows), 2'd0, 6'(cols)});
    wait_config();
  endtask

  task automatic wait_config();
    logic [31:0] status;
    bit err;
    int tries = 0;
    do begin
      apb_read(12'h010, status, err);
      tries++;
    end while (status[1] && tries < 50);
    if (status[1]) fail("CONFIG_PENDING never cleared");
    check_core_copy();
  endtask

  task automatic check_core_copy();
    if (!dut.cfg_valid_c || dut.cfg_values_c !== dut.cfg_values_p) begin
      fail($sformatf("core copy %h, registers %h", dut.cfg_values_c, dut.cfg_values_p));
    end
  endtask

  task automatic drain(input int limit_us);
    int cycles = 0;
    while ((edge_pos < edge_q.size() || seed_pos < seed_q.size() || exp_edge < edge_tiles.size() || beat_in_tile != 0 || resync)
           && cycles < limit_us * 891) begin
      @(posedge clk);
      cycles++;
      if (resync && dut.core_rst_n && edge_pos >= edge_q.size() && seed_pos >= seed_q.size()) begin
        do_resync();
      end
    end
    if (cycles >= limit_us * 891) begin
      fail($sformatf("traffic did not drain: edge %0d/%0d seed %0d/%0d tiles %0d/%0d", edge_pos, edge_q.size(), seed_pos, seed_q.size(), exp_edge, edge_tiles.size()));
    end
    repeat (200) @(posedge clk);
  endtask

  task automatic check_counters();
    apb_expect(12'h020, tiles_out * ZEROS_PER_TILE);
    apb_expect(12'h024, tiles_out * FALLBACKS_PER_TILE);
    apb_expect(12'h028, frames_out);
    apb_expect(12'h02C, mismatches);
  endtask

  // reads EVENTS, compares the bits in mask and clears them all
  task automatic check_events(input logic [4:0] want, input logic [4:0] mask, input string label = "");
    logic [31:0] value;
    bit err;
    repeat (60) @(posedge pclk);
    apb_read(12'h014, value, err);
    if (err || (value[4:0] & mask) != (want & mask)) begin
      fail($sformatf("%s: EVENTS %b, expected %b in %b", label, value[4:0], want, mask));
    end
    apb_write(12'h014, 32'h1f);
  endtask

  task automatic core_reset(input int length_ps);
    rst_n = 1'b0;
    #(length_ps);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int length_ps);
    presetn = 1'b0;
    #(length_ps);
    presetn = 1'b1;
  endtask

  task automatic settle();
    wait (dut.core_rst_n && dut.apb_rst_n);
    repeat (10) @(posedge pclk);
    wait_config();
  endtask

  // tests
  logic [31:0] rdata;
  bit          rerr;

  task automatic test_registers();
    apb_expect(12'h000, 32'h4F46_4901);
    apb_expect(12'h004, 32'h0000_1000);
    apb_expect(12'h008, 32'h021C_03C0);
    apb_expect(12'h00C, 32'h0000_1423);
    apb_expect(12'h010, 32'h0000_0000);
    apb_expect(12'h014, 32'h0000_0000);
    apb_expect(12'h018, 32'h0000_0000);
    apb_expect(12'h020, 32'h0000_0000);
    apb_expect(12'h02C, 32'h0000_0000);
    apb_expect(12'h030, 32'h0000_0000);
    apb_expect(12'hFFC, 32'h0000_0000);
    apb_write(12'h000, 32'h1234_5678);
    apb_expect(12'h000, 32'h4F46_4901);
    apb_write(12'h020, 32'h1234_5678);
    apb_expect(12'h020, 32'h0000_0000);
    apb_write(12'h008, 32'hFFFF_FFFF);
    apb_expect(12'h008, 32'h03FF_03FF);
    apb_write(12'h00C, 32'hFFFF_FFFF);
    apb_expect(12'h00C, 32'h0000_1F3F);
    apb_write(12'h018, 32'hFFFF_FFFF);
    apb_expect(12'h018, 32'h0000_001F);
    apb_write(12'h018, 32'h0);
    apb_expect(12'h003, 32'h4F46_4901);
    apb_expect(12'h004, 32'h0000_1000);
    wait_config();
    set_geometry(35, 20, 960, 540, 32'h0000_1000);
    apb_expect(12'h008, 32'h021C_03C0);
    apb_expect(12'h00C, 32'h0000_1423);
  endtask

  task automatic test_traffic();
    set_geometry(3, 2, 88, 60, 32'h0000_1000);
    add_frame(4'd1, 6);
    add_frame(4'd2, 6);
    drain(200);
    check_counters();
    check_events(5'b00110, 5'b11111);

    // geometry and threshold apply from the next start of frame
    set_geometry(2, 2, 60, 60, 32'h0000_2345);
    add_frame(4'd3, 4);
    add_frame(4'd4, 4);
    set_geometry(1, 1, 32, 32, 32'h00AB_0000);
    add_frame(4'd5, 1);
    add_frame(4'd6, 1);
    drain(200);
    check_counters();
    check_events(5'b00110, 5'b11111);

    // 256 seeds on a tile, an empty tile and throttled sinks
    set_geometry(3, 2, 88, 60, 32'h0010_0000);
    edge_stall = 30;
    seed_stall = 20;
    flow_stall = 40;
    for (int n = 0; n < 6; n++) begin
      add_edge_tile(4'd7, n == 0, -1);
      add_seed_tile(4'd7, n, n == 0, n == 1 ? 256 : n == 2 ? -1 : 5);
    end
    drain(200);
    edge_stall = 0;
    seed_stall = 0;
    flow_stall = 0;
    check_counters();
    check_events(5'b00110, 5'b11111);
  endtask

  // one frame of the default grid: 700 tiles, a last column and row of 8 nodes
  task automatic test_full_frame();
    int frames_before;
    set_geometry(35, 20, 960, 540, 32'h0000_1000);
    frames_before = frames_out;
    add_frame(4'd3, 700);
    drain(2000);
    check_counters();
    if (frames_out != frames_before + 1) fail("the default grid did not end its frame");
    check_events(5'b00110, 5'b11111);
    set_geometry(3, 2, 88, 60, 32'h0000_1000);
  endtask

  task automatic test_mismatch();
    for (int n = 0; n < 6; n++) begin
      add_edge_tile(4'd8, n == 0, -1);
      add_seed_tile(n == 4 ? 4'd9 : 4'd8, n == 2 ? 7 : n, n == 0, 3);
    end
    drain(200);
    check_counters();
    if (mismatches != 2) fail("mismatch case expects two tiles");
    apb_write(12'h018, 32'h0000_0001);
    repeat (3) @(posedge pclk);
    if (!irq) fail("irq low with SEED_MISMATCH enabled");
    apb_write(12'h014, 32'h0000_0001);
    repeat (3) @(posedge pclk);
    if (irq) fail("irq high after EVENTS cleared");
    apb_write(12'h018, 32'h0000_0000);
    check_events(5'b00110, 5'b11111);
  endtask

  task automatic test_framing();
    // tlast on beat 62
    for (int n = 0; n < 6; n++) begin
      add_edge_tile(4'd10, n == 0, n == 1 ? 62 : -1);
      add_seed_tile(4'd10, n, n == 0, 2);
    end
    drain(200);
    check_events(5'b10000, 5'b11001);

    // start of frame on beat 5
    for (int n = 0; n < 6; n++) begin
      add_edge_tile(4'd11, n == 0, -1, n == 3 ? 5 : -1);
      add_seed_tile(4'd11, n, n == 0, 2);
    end
    drain(200);
    check_events(5'b10000, 5'b11001);

    // 300 seeds in a tile
    for (int n = 0; n < 6; n++) begin
      add_edge_tile(4'd12, n == 0, -1);
      add_seed_tile(4'd12, n, n == 0, n == 2 ? 300 : 1);
    end
    drain(200);
    check_events(5'b10000, 5'b11001);

    // a frame that ends after three tiles
    add_frame(4'd13, 3);
    drain(200);
    check_events(5'b00000, 5'b11001);
    add_frame(4'd14, 6);
    drain(200);
    check_events(5'b10000, 5'b11001);

    // a tile past the end of the grid
    for (int n = 0; n < 7; n++) begin
      add_edge_tile(4'd15, n == 0, -1);
      add_seed_tile(4'd15, n == 6 ? 0 : n, n == 0, 2);
    end
    drain(200);
    check_events(5'b10000, 5'b11001);
    check_counters();
  endtask

  task automatic test_core_reset_traffic();
    add_frame(4'd0, 6);
    add_frame(4'd1, 6);
    add_frame(4'd2, 6);
    wait (edge_pos > edge_tiles[edge_tiles.size() - 18].start + 64 * 2 + 17);
    core_reset(40000);
    settle();
    drain(300);
    check_counters();
    if (tiles_out != 12) fail($sformatf("expected two frames after the reset, got %0d tiles", tiles_out));
    check_events(5'b01000, 5'b01001);

    // edges stand at the next start of frame while seeds are a frame behind
    set_geometry(2, 2, 60, 60, 32'h0000_1000);
    add_frame(4'd15, 4);
    add_frame(4'd0, 4);
    seed_hold = 1;
    wait (edge_pos >= edge_tiles[edge_tiles.size() - 4].start);
    repeat (50) @(posedge clk);
    core_reset(40000);
    seed_hold = 0;
    settle();
    drain(300);
    if (tiles_out != 4) fail($sformatf("reset at a frame boundary: %0d tiles", tiles_out));
    check_counters();
    check_events(5'b01000, 5'b01001);

    // reset in the cycles around the first beat of a frame
    for (int offset = 0; offset < 8; offset++) begin
      add_frame(4'd1, 4);
      add_frame(4'd2, 4);
      add_frame(4'd3, 4);
      wait (edge_pos >= edge_tiles[edge_tiles.size() - 8].start - 1 + offset / 2);
      #(offset * 561);
      core_reset(40000);
      settle();
      drain(300);
      check_counters();
      check_events(5'b00000, 5'b00001);
    end
  endtask

  // a frame of 4 tiles on one stream only, ahead of a frame that both streams carry
  task automatic frames_apart(input int edge_extra, input int seed_extra, input logic [3:0] common);
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    if (edge_extra >= 0) begin
      for (int n = 0; n < 4; n++) add_edge_tile(4'(edge_extra), n == 0, -1);
    end
    if (seed_extra >= 0) begin
      for (int n = 0; n < 4; n++) add_seed_tile(4'(seed_extra), n, n == 0, 2);
    end
    add_frame(common, 4);
    #40000;
    rst_n = 1'b1;
    settle();
    drain(300);
    if (tiles_out != 4) fail($sformatf("frame %0d or %0d ahead of %0d: %0d tiles", edge_extra, seed_extra, common, tiles_out));
    check_counters();
  endtask

  task automatic test_frames_apart();
    frames_apart(-1, 1, 4'd2);
    frames_apart(6, -1, 4'd8);
    frames_apart(-1, 0, 4'd8);
    frames_apart(15, -1, 4'd1);
    frames_apart(-1, 12, 4'd3);
  endtask

  task automatic test_apb_reset_traffic();
    add_frame(4'd4, 4);
    wait (edge_pos > edge_tiles[edge_tiles.size() - 4].start + 64 + 9);
    // an event raised in the core during the apb reset arrives after the release
    fork
      apb_reset(50000);
      begin
        #20000;
        @(posedge clk);
        force dut.events_c = 5'b10000;
        @(posedge clk);
        release dut.events_c;
      end
    join
    settle();
    repeat (40) @(posedge pclk);
    apb_read(12'h014, rdata, rerr);
    if (!rdata[4]) fail("event raised during the apb reset was lost");
    apb_write(12'h014, 32'h1f);
    set_geometry(2, 2, 60, 60, 32'h0000_1000);
    add_frame(4'd5, 4);
    drain(300);
    check_counters();

    // both resets, released in either order
    add_frame(4'd6, 4);
    add_frame(4'd7, 4);
    wait (edge_pos > edge_tiles[edge_tiles.size() - 8].start + 100);
    // the apb reset puts back the default geometry, so the next frame waits for the bench to set it again
    edge_hold = 1;
    fork
      core_reset(40000);
      apb_reset(50000);
    join
    settle();
    set_geometry(2, 2, 60, 60, 32'h0000_1000);
    edge_hold = 0;
    add_frame(4'd8, 4);
    drain(300);
    check_counters();
    add_frame(4'd9, 4);
    add_frame(4'd10, 4);
    wait (edge_pos > edge_tiles[edge_tiles.size() - 8].start + 100);
    edge_hold = 1;
    fork
      core_reset(80000);
      apb_reset(50000);
    join
    settle();
    set_geometry(2, 2, 60, 60, 32'h0000_1000);
    edge_hold = 0;
    add_frame(4'd11, 4);
    drain(300);
    check_counters();
  endtask

  // one reset of minimum length at every offset of a crossing transfer
  task automatic sweep(input int kind, input int which);
    for (int offset = 0; offset < 64000; offset += 2500) begin
      fork
        begin
          case (kind)
            0: apb_write(12'h004, 32'h0000_1000 + offset);
            1: apb_read(12'h028, rdata, rerr);
            default: begin
              @(posedge clk);
              force dut.events_c = 5'b10000;
              @(posedge clk);
              release dut.events_c;
            end
          endcase
        end
        begin
          #(offset);
          if (which != 1) core_reset(40000);
          if (which == 1) apb_reset(50000);
        end
        begin
          #(offset);
          if (which == 2) apb_reset(50000);
        end
      join
      if (kind == 1 && rerr && rdata != 0) fail("pslverr with data");
      settle();
      apb_read(12'h028, rdata, rerr);
      if (rerr) fail("counter read failed after the reset");
      apb_write(12'h014, 32'h1f);
      @(posedge clk);
      force dut.events_c = 5'b00100;
      @(posedge clk);
      release dut.events_c;
      repeat (40) @(posedge pclk);
      apb_read(12'h014, rdata, rerr);
      if (rdata[4:0] != 5'b00100) fail($sformatf("event after the reset: EVENTS %b", rdata[4:0]));
      apb_write(12'h014, 32'h1f);
    end
    apb_write(12'h004, 32'h0000_1000);
    wait_config();
  endtask

  task automatic test_first_cycle();
    // read during a core reset
    rst_n = 1'b0;
    wait (dut.u_apb_regs.core_reset);
    apb_read(12'h020, rdata, rerr);
    if (!rerr || rdata != 0) fail("counter read during core reset did not end with pslverr");
    apb_expect(12'h010, 32'h0000_0001);
    #40000;

    // core release, then at once a counter read and a write
    @(posedge pclk);
    rst_n = 1'b1;
    apb_read(12'h020, rdata, rerr);
    if (rerr && rdata != 0) fail("pslverr with data");
    apb_write(12'h004, 32'h0000_4321);
    settle();
    apb_expect(12'h004, 32'h0000_4321);

    // apb release with the setup phase in the same cycle
    presetn = 1'b0;
    #50000;
    @(posedge pclk);
    presetn = 1'b1;
    apb_expect(12'h000, 32'h4F46_4901);
    settle();
    apb_expect(12'h004, 32'h0000_1000);

    // apb setup phase in the first cycle out of the synchroniser
    presetn = 1'b0;
    #50000;
    presetn = 1'b1;
    wait (dut.apb_rst_n);
    apb_expect(12'h008, 32'h021C_03C0);
    settle();
  endtask

  initial begin
    #20000;
    presetn = 1'b1;
    #3000;
    rst_n = 1'b1;
    settle();
    test_registers();
    $display("registers done");
    test_traffic();
    $display("traffic done");
    test_full_frame();
    $display("full frame done");
    test_mismatch();
    $display("mismatch done");
    test_framing();
    $display("framing done");
    test_core_reset_traffic();
    $display("core reset in traffic done");
    test_frames_apart();
    $display("frames apart done");
    test_apb_reset_traffic();
    $display("apb reset in traffic done");
    for (int kind = 0; kind < 3; kind++) begin
      for (int which = 0; which < 3; which++) begin
        sweep(kind, which);
      end
    end
    $display("reset sweeps done");
    test_first_cycle();
    $display("first cycles done");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
