# the ports are read again on global routes before their repair
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/groute_ports.tcl
