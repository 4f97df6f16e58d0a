# Every partition's clock pin takes one BUFx2 after the tree. With this
# release's partitions the tree clocked their registers so far ahead of the
# top's that flat timing, which counts the top's ports from the register
# nearest the mean of every level's registers, read the stream inputs' hold
# at -26.0 ps at FF before the hold ECO and +4.9 ps after it, with 1,454 hold
# buffers and 478 more from the ECO, most on the egress and dispatch
# registers. With the buffers it read +7.2 ps after 1,263 and 239 (run SC1).
# A trial with buffers on the lower slices alone had taken the m_flow_
# outputs' hold from +14.8 to -3.0 ps at FF.
export PARTITION_CLOCK_DELAY = u_slice0/clk BUFx2_ASAP7_75t_R u_slice1/clk BUFx2_ASAP7_75t_R \
  u_slice2/clk BUFx2_ASAP7_75t_R u_slice3/clk BUFx2_ASAP7_75t_R u_stitch/clk BUFx2_ASAP7_75t_R

# once the tree stands, the stream ingress registers may move up it, and
# then the chains are ordered again by clock leaf
export INGRESS_PORTS = s_edge_t* s_seed_t*
export INGRESS_DEPTH = 1
export INGRESS_LINK_PINS = dl_data*
# Sign-off's bar on a port register's clock is 5% of the period, 56.1 ps
# from the mean. Two levels took the ingress registers 65.8 ps ahead in run
# R4's first top, so they climbed only as far as 40 ps ahead on estimated
# wires. On this release's tree even one level took them 58.5 ps ahead after
# routing, so they stay on their leaves (run SC1).
export INGRESS_CLOCK_LEVELS = 0
export INGRESS_SKEW_LIMIT = 40
export INGRESS_LEAF_SIZE = 32
export TREE_EDITS = $(LEVEL_DIR)/ingress_clock.tcl $(LEVEL_DIR)/scan_leaves.tcl
