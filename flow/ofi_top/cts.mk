# the dispatch's link registers were clocked 22 ps after the mean register
# arrival of the lower slices (flat timing of run F2), which the dl_ budget
# counts to the top, so those slices' clock pins get one buffer each after the
# tree
export PARTITION_CLOCK_DELAY = u_slice2/clk BUFx2_ASAP7_75t_R u_slice3/clk BUFx2_ASAP7_75t_R
