source $::env(PLATFORM_DIR)/setRC.tcl

# clock wires are routed on M4 and up, so they are estimated at M5's
# resistance, not the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# the platform leaves M8 and M9 without resistance, which stops the grid's
# drop analysis; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
