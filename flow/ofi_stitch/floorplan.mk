# outline, frozen with the RTL: the first full pass routed 8,663 um2 of
# cells, taps and memories, which at 54% need 16,043 um2; the core is
# 59.994 x 267.3 um (1,111 sites by 990 rows, 54.02%), 1.08 um from the die
export DIE_AREA = 0 0 62.154 269.46
export CORE_AREA = 1.08 1.08 61.074 268.38

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# pins: all on the north edge, facing the top strip, the clock at the middle
export PIN_SEGMENTS = {north M5 0.03 0.97 {rst_n sx_data* sx_valid sx_last sx_tile* sx_ready fo_data* fo_valid fo_last fo_user fo_ready st_frame_done scan_en scan_in* scan_out*} clk}

export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export TAP_DISTANCE = 25

# M5 straps every 2.7 um cross each memory three times or more, and leave no
# row's rails more than 2.7 um from a strap
export PDN_M5_PITCH = 2.7
export PDN_M6_PITCH = 5.4
