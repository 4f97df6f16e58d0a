module ofi_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [127:0] s_edge_tdata,
  input  logic         s_edge_tvalid,
  output logic         s_edge_tready,
  input  logic         s_edge_tlast,
  input  logic [4:0]   s_edge_tuser,

  input  logic [63:0]  s_seed_tdata,
  input  logic         s_seed_tvalid,
  output logic         s_seed_tready,
  input  logic         s_seed_tlast,
  input  logic         s_seed_tuser,

  output logic [127:0] m_flow_tdata,
  output logic         m_flow_tvalid,
  input  logic         m_flow_tready,
  output logic         m_flow_tlast,
  output logic         m_flow_tuser,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic         core_rst_n;
  logic         apb_rst_n;
  logic         core_run_seen;
  logic         apb_run_seen;
  logic         core_reset_p;
  logic         apb_reset_c;

  logic [54:0]  cfg_values_p;
  logic         cfg_write_p;
  logic         cfg_pending_p;
  logic [54:0]  cfg_values_c;
  logic         cfg_valid_c;
  logic         read_want_p;
  logic [1:0]   read_select_p;
  logic         read_done_p;
  logic [31:0]  read_data_p;
  logic [4:0]   events_p;
  logic [127:0] counters_c;
  logic [4:0]   events_c;

  logic [127:0] dl_data;
  logic [3:0]   dl_valid;
  logic [1:0]   dl_kind;
  logic         dl_last;
  logic [3:0]   dl_credit;
  logic [31:0]  cfg_fit_thresh;
  logic [127:0] cl_data;
  logic [3:0]   cl_valid;
  logic [3:0]   cl_last;
  logic [3:0]   cl_ready;
  logic [3:0]   st_zero_node;
  logic [3:0]   st_fallback_node;
  logic [3:0]   place_push;
  logic [22:0]  place_data;
  logic [3:0]   place_full;
  logic         ev_mismatch;
  logic         ev_drop;
  logic         ev_framing;

  logic [31:0]  sx_data;
  logic         sx_valid;
  logic         sx_last;
  logic [22:0]  sx_tile;
  logic         sx_ready;
  logic [127:0] fo_data;
  logic         fo_valid;
  logic         fo_last;
  logic         fo_user;
  logic         fo_ready;
  logic         st_frame_done;
  logic [7:0]   slice_scan_out [4];
  logic [7:0]   stitch_scan_out;

  // resets
  ofi_rst_sync u_core_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_en   (scan_en),
    .rst_n_out (core_rst_n)
  );

  ofi_rst_sync u_apb_rst_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_en   (scan_en),
    .rst_n_out (apb_rst_n)
  );

  // each domain sees the other's reset, taken as asserted until the first samples arrive
  ofi_sync u_core_state_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_rst_n),
    .q     (core_run_seen)
  );

  ofi_sync u_apb_state_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (apb_rst_n),
    .q     (apb_run_seen)
  );

  assign core_reset_p = !core_run_seen;
  assign apb_reset_c = !apb_run_seen;

  // apb registers
  ofi_apb_regs u_apb_regs (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .core_reset  (core_reset_p),
    .cfg_write   (cfg_write_p),
    .cfg_values  (cfg_values_p),
    .cfg_pending (cfg_pending_p),
    .read_want   (read_want_p),
    .read_select (read_select_p),
    .read_done   (read_done_p),
    .read_data   (read_data_p),
    .event_in    (events_p)
  );

  // crossings
  ofi_cfg_cross u_cfg_cross (
    .pclk         (pclk),
    .p_rst_n      (apb_rst_n),
    .p_core_reset (core_reset_p),
    .p_write      (cfg_write_p),
    .p_values     (cfg_values_p),
    .p_pending    (cfg_pending_p),
    .clk          (clk),
    .c_rst_n      (core_rst_n),
    .c_apb_reset  (apb_reset_c),
    .c_values     (cfg_values_c),
    .c_valid      (cfg_valid_c)
  );

  ofi_read_cross u_read_cross (
    .pclk         (pclk),
    .p_rst_n      (apb_rst_n),
    .p_core_reset (core_reset_p),
    .p_want       (read_want_p),
    .p_select     (read_select_p),
    .p_done       (read_done_p),
    .p_data       (read_data_p),
    .clk          (clk),
    .c_rst_n      (core_rst_n),
    .c_apb_reset  (apb_reset_c),
    .c_counters   (counters_c)
  );

  ofi_event_cross u_event_cross (
    .clk          (clk),
    .c_rst_n      (core_rst_n),
    .c_apb_reset  (apb_reset_c),
    .c_events     (events_c),
    .pclk         (pclk),
    .p_rst_n      (apb_rst_n),
    .p_core_reset (core_reset_p),
    .p_events     (events_p)
  );

  // core counters and events
  ofi_core_stats u_core_stats (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .st_zero_node     (st_zero_node),
    .st_fallback_node (st_fallback_node),
    .st_frame_done    (st_frame_done),
    .flow_last_taken  (m_flow_tvalid & m_flow_tready & m_flow_tlast),
    .ev_mismatch      (ev_mismatch),
    .ev_drop          (ev_drop),
    .ev_framing       (ev_framing),
    .counters         (counters_c),
    .events           (events_c)
  );

  // ingress and dispatch
  ofi_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_valid      (cfg_valid_c),
    .cfg_thresh     (cfg_values_c[54:23]),
    .cfg_width      (cfg_values_c[22:17]),
    .cfg_height     (cfg_values_c[16:11]),
    .cfg_cols       (cfg_values_c[10:5]),
    .cfg_rows       (cfg_values_c[4:0]),
    .s_edge_tdata   (s_edge_tdata),
    .s_edge_tvalid  (s_edge_tvalid),
    .s_edge_tready  (s_edge_tready),
    .s_edge_tlast   (s_edge_tlast),
    .s_edge_tuser   (s_edge_tuser),
    .s_seed_tdata   (s_seed_tdata),
    .s_seed_tvalid  (s_seed_tvalid),
    .s_seed_tready  (s_seed_tready),
    .s_seed_tlast   (s_seed_tlast),
    .s_seed_tuser   (s_seed_tuser),
    .dl_data        (dl_data),
    .dl_valid       (dl_valid),
    .dl_kind        (dl_kind),
    .dl_last        (dl_last),
    .dl_credit      (dl_credit),
    .cfg_fit_thresh (cfg_fit_thresh),
    .place_push     (place_push),
    .place_data     (place_data),
    .place_full     (place_full),
    .ev_mismatch    (ev_mismatch),
    .ev_drop        (ev_drop),
    .ev_framing     (ev_framing)
  );

  // slices
  ofi_slice u_slice0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .dl_data          (dl_data),
    .dl_valid         (dl_valid[0]),
    .dl_kind          (dl_kind),
    .dl_last          (dl_last),
    .dl_credit        (dl_credit[0]),
    .cl_data          (cl_data[31:0]),
    .cl_valid         (cl_valid[0]),
    .cl_last          (cl_last[0]),
    .cl_ready         (cl_ready[0]),
    .cfg_fit_thresh   (cfg_fit_thresh),
    .st_zero_node     (st_zero_node[0]),
    .st_fallback_node (st_fallback_node[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:0]),
    .scan_out         (slice_scan_out[0])
  );

  ofi_slice u_slice1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .dl_data          (dl_data),
    .dl_valid         (dl_valid[1]),
    .dl_kind          (dl_kind),
    .dl_last          (dl_last),
    .dl_credit        (dl_credit[1]),
    .cl_data          (cl_data[63:32]),
    .cl_valid         (cl_valid[1]),
    .cl_last          (cl_last[1]),
    .cl_ready         (cl_ready[1]),
    .cfg_fit_thresh   (cfg_fit_thresh),
    .st_zero_node     (st_zero_node[1]),
    .st_fallback_node (st_fallback_node[1]),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_out[0]),
    .scan_out         (slice_scan_out[1])
  );

  ofi_slice u_slice2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .dl_data          (dl_data),
    .dl_valid         (dl_valid[2]),
    .dl_kind          (dl_kind),
    .dl_last          (dl_last),
    .dl_credit        (dl_credit[2]),
    .cl_data          (cl_data[95:64]),
    .cl_valid         (cl_valid[2]),
    .cl_last          (cl_last[2]),
    .cl_ready         (cl_ready[2]),
    .cfg_fit_thresh   (cfg_fit_thresh),
    .st_zero_node     (st_zero_node[2]),
    .st_fallback_node (st_fallback_node[2]),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_out[1]),
    .scan_out         (slice_scan_out[2])
  );

  ofi_slice u_slice3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .dl_data          (dl_data),
    .dl_valid         (dl_valid[3]),
    .dl_kind          (dl_kind),
    .dl_last          (dl_last),
    .dl_credit        (dl_credit[3]),
    .cl_data          (cl_data[127:96]),
    .cl_valid         (cl_valid[3]),
    .cl_last          (cl_last[3]),
    .cl_ready         (cl_ready[3]),
    .cfg_fit_thresh   (cfg_fit_thresh),
    .st_zero_node     (st_zero_node[3]),
    .st_fallback_node (st_fallback_node[3]),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_out[2]),
    .scan_out         (slice_scan_out[3])
  );

  // collection
  ofi_collect u_collect (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cl_data    (cl_data),
    .cl_valid   (cl_valid),
    .cl_last    (cl_last),
    .cl_ready   (cl_ready),
    .place_push (place_push),
    .place_data (place_data),
    .place_full (place_full),
    .sx_data    (sx_data),
    .sx_valid   (sx_valid),
    .sx_last    (sx_last),
    .sx_tile    (sx_tile),
    .sx_ready   (sx_ready)
  );

  // stitch
  ofi_stitch u_stitch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .sx_data       (sx_data),
    .sx_valid      (sx_valid),
    .sx_last       (sx_last),
    .sx_tile       (sx_tile),
    .sx_ready      (sx_ready),
    .fo_data       (fo_data),
    .fo_valid      (fo_valid),
    .fo_last       (fo_last),
    .fo_user       (fo_user),
    .fo_ready      (fo_ready),
    .st_frame_done (st_frame_done),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_out[3]),
    .scan_out      (stitch_scan_out)
  );

  // egress
  ofi_skid #(
    .WIDTH       (130),
    .RESET_WIDTH (2)
  ) u_egress (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (fo_valid),
    .in_ready  (fo_ready),
    .in_data   ({fo_user, fo_last, fo_data}),
    .out_valid (m_flow_tvalid),
    .out_ready (m_flow_tready),
    .out_data  ({m_flow_tuser, m_flow_tlast, m_flow_tdata})
  );

  // chains 0 to 7 run through the partitions from scan_in; the layout
  // stitches the top's own segments after them and drives scan_out
  assign scan_out = 9'd0;

endmodule
