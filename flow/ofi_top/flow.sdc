
# hold at the stream outputs, for the layout only
#
# The router's timer reads hold at an output port 30 to 34 ps worse than
# sign-off does (runs F2 and C1), since the two count the
# reference register's arrival differently, and it padded the m_flow_ outputs
# with 289 hold buffers that sign-off did not need. The layout so takes 10 ps
# of that difference back, and leaves the rest for flat timing, whose
# reference register stands later still; sign-off keeps the committed -min 0.
set_output_delay {*}$outside -min 10 [get_ports {m_flow_tdata* m_flow_tvalid m_flow_tlast m_flow_tuser s_edge_tready s_seed_tready}]

# the dl_ links' data delay, for the layout only
#
# The slices' views give the top the slack of the whole path to the slice's
# staging register, 245 ps on the far links, so the repair left those links
# with an inverter and nine small buffers, 550 ps from the dispatch register
# to the slice pin (run F2), against the frozen budget of 685 ps from the
# slice's mean clock arrival. The layout so bounds each link's data delay at
# its group's budget less 60 ps, the most that the dispatch register's clock
# has stood from a slice's mean.
set_max_delay 625 -ignore_clock_latency -to [get_pins u_slice*/dl_data*]
set_max_delay 530 -ignore_clock_latency -to [get_pins u_slice*/dl_valid]
set_max_delay 540 -ignore_clock_latency -to [get_pins u_slice*/dl_kind*]
set_max_delay 605 -ignore_clock_latency -to [get_pins u_slice*/dl_last]
