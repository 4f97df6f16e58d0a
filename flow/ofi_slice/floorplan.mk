# outline: 3,780 um2 of cells from synthesis, 12% more for scan and 15% for
# the flow's growth, and 6,344 um2 of memories at 52% need 21,560 um2; the
# core is 156.87 x 137.43 um (2,905 sites by 509 rows), 1.08 um from the die
export DIE_AREA = 0 0 159.03 139.59
export CORE_AREA = 1.08 1.08 157.95 138.51

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# pins: all on the north edge in the port table's order, the clock at the middle
export PIN_SEGMENTS = {north M5 0.15 0.85 {rst_n dl_data* dl_valid dl_kind* dl_last dl_credit cl_data* cl_valid cl_last cl_ready cfg_fit_thresh* st_zero_node st_fallback_node scan_en scan_in* scan_out*} clk}

export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export TAP_DISTANCE = 25

export PDN_M5_PITCH = 5.4
export PDN_M6_PITCH = 5.4
