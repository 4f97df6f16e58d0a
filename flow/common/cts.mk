# clock tree: memories, or their clock gates, come off the clock before the
# tree is built and are hung on the register tree after it; timing is then
# repaired against the built tree with the constraints read again
export PRE_CTS_TCL = $(COMMON_DIR)/cts_before.tcl
export POST_CTS_TCL = $(COMMON_DIR)/cts_after.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# hold is repaired at the fast corner too; 10 ps covers the difference from
# flat timing of the assembled top
export HOLD_SLACK_MARGIN = 10
