# outline: core 155.0 x 136.08 um, 1.08 um to the die edge
export DIE_AREA = 0 0 157.194 138.24
export CORE_AREA = 1.08 1.08 156.114 137.16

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
