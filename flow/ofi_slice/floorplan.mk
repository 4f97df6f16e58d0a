# outline, frozen with the RTL: the first full pass routed 11,056 um2 of
# cells, taps and memories, which at 52% need 21,262 um2; the core is
# 156.924 x 135.54 um (2,906 sites by 502 rows, 51.98%), 1.08 um from the die
export DIE_AREA = 0 0 159.084 137.7
export CORE_AREA = 1.08 1.08 158.004 136.62

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# pins: all on the north edge in the port table's order, the clock at the middle
export PIN_SEGMENTS = {north M5 0.15 0.85 {rst_n dl_data* dl_valid dl_kind* dl_last dl_credit cl_data* cl_valid cl_last cl_ready cfg_fit_thresh* st_zero_node st_fallback_node scan_en scan_in* scan_out*} clk}

export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export TAP_DISTANCE = 25

# M5 straps every 2.7 um cross each memory three times or more, and leave no
# row's rails more than 2.7 um from a strap
export PDN_M5_PITCH = 2.7
export PDN_M6_PITCH = 5.4
