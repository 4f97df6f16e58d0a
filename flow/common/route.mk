# global routing is summarised for the run table before detailed routing
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/groute_after.tcl
