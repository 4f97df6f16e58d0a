# The lower slices' clock pins take no delay buffer (PARTITION_CLOCK_DELAY).
# One each had made up for the dispatch's link registers being clocked after
# those slices, which the dl_ budget counts to the top. With the links' own
# repeaters (place.mk) the dl_data outside share is 327 to 354 ps of its
# 685 ps, and the buffers, which clock the slices later than the top's
# registers, took flat timing's hold at the m_flow_ outputs from +14.8 to
# -3.0 ps at FF.

# once the tree stands, the stream ingress registers move up it, and then
# the chains are ordered again by clock leaf
export INGRESS_PORTS = s_edge_t* s_seed_t*
export INGRESS_DEPTH = 1
export INGRESS_LINK_PINS = dl_data*
export INGRESS_CLOCK_LEVELS = 2
# sign-off's bar on a port register's clock is 5% of the period, 56.1 ps from
# the mean; two levels took the ingress registers 65.8 ps ahead in run R4's
# first top, so they climb only as far as 40 ps ahead on estimated wires
export INGRESS_SKEW_LIMIT = 40
export INGRESS_LEAF_SIZE = 32
export TREE_EDITS = $(LEVEL_DIR)/ingress_clock.tcl $(LEVEL_DIR)/scan_leaves.tcl
