# final report: parasitics for each corner, timing, clock tree and chains
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/final_after.tcl
export SCAN_REPORT = $(REPORTS_DIR)/scan_chains.txt
