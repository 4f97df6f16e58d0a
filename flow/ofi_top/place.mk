export PLACE_DENSITY = 0.55

# rst_n and presetn are bounded only to their synchronisers' first stages,
# with no input delay, so check_setup lists those two ports and two endpoints;
# sign-off takes the bound, and every other finding stops the stage
export PLACE_EXCUSED_INPUTS = rst_n presetn
export PLACE_EXCUSED_ENDPOINTS = u_core_rst_sync.stage1*/D u_apb_rst_sync.stage1*/D

# The top lost 5.7 and 10.0 ps of fast-corner hold from global routing to the
# extracted layout in earlier runs, and repaired hold with 20 ps to cover it.
# The hold ECO after routing now reads the extracted layout, alone and in flat
# timing, and mends what routing took, so the top repairs with the
# partitions' 10 ps. On run R3's layout that took the hold buffers from 601
# to 479 and the ECO added none.
export HOLD_SLACK_MARGIN = 10

# the dl_ links get their repeaters before design repair: trunk inverter,
# drop buffer and trunk buffer, and the longest trunk branch (um) that an
# inverter drives, all derived in doc/plan.rst
export PRE_RESIZE_TCL = $(LEVEL_DIR)/link_repeaters.tcl
export LINK_REPEATERS = INVx8_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export LINK_BRANCH = 150
