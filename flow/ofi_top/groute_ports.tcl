# ports against the clock arrival on global routes
#
# The constraints read the ports against the register nearest the mean clock
# arrival, and the clock tree stage chose that register on estimated wires.
# The routed tree moves leaves by tens of ps, and sign-off chooses again on
# the extracted layout, so the repair on global routes reads the ports from a
# register chosen on those routes. The design is routed once here and the
# constraints are read again with its parasitics, before the flow's own global
# route and repair.

pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
