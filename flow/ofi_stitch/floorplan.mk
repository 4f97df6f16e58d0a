# outline: 2,151 um2 of cells from synthesis, 12% more for scan and 15% for
# the flow's growth, and 5,979 um2 of memories at 54% need 16,200 um2; the
# core is 59.994 x 270.0 um (1,111 sites by 1,000 rows), 1.08 um from the die
export DIE_AREA = 0 0 62.154 272.16
export CORE_AREA = 1.08 1.08 61.074 271.08

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# pins: all on the north edge, facing the top strip, the clock at the middle
export PIN_SEGMENTS = {north M5 0.03 0.97 {rst_n sx_data* sx_valid sx_last sx_tile* sx_ready fo_data* fo_valid fo_last fo_user fo_ready st_frame_done scan_en scan_in* scan_out*} clk}

export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export TAP_DISTANCE = 25

export PDN_M5_PITCH = 5.4
export PDN_M6_PITCH = 5.4
