# outline, frozen with the RTL: two slices (159.084 um) and a 12 um channel
# across, a 12 um channel and the stitch (62.154 um), with the first slice on
# its pin tracks 0.024 um from the core's edge; two slices (137.7 um), a
# channel and a 20 um top strip up, 0.13 um to spare; the core is
# 404.352 x 307.53 um (7,488 sites by 1,139 rows), 1.08 um from the die, and
# the die 1.31 times as wide as it is tall
export DIE_AREA = 0 0 406.512 309.69
export CORE_AREA = 1.08 1.08 405.432 308.61
export TOP_STRIP = 20.0
export PARTITION_CHANNEL = 12.0

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# pins: the three streams across the north edge in the DMA's order, m_flow_
# above the stitch; APB, clocks, resets and scan on the west edge beside the
# top strip
export PIN_SEGMENTS = \
  {north M5 0.02 0.40 {s_edge_tdata* s_edge_tvalid s_edge_tready s_edge_tlast s_edge_tuser*}} \
  {north M5 0.45 0.62 {s_seed_tdata* s_seed_tvalid s_seed_tready s_seed_tlast s_seed_tuser}} \
  {north M5 0.85 0.99 {m_flow_tdata* m_flow_tvalid m_flow_tready m_flow_tlast m_flow_tuser}} \
  {west {M4 M6} 0.93 0.995 {clk rst_n pclk presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr irq scan_en scan_in* scan_out*}}

export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAP_DISTANCE = 25

export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
