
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

# the slices' other links, for the layout only
#
# The slices' views leave the top the slack of the whole path, so the repair
# left cfg_fit_thresh[3] to u_slice3 51.4 ps and cl_data[0] from it 10.4 ps
# over their frozen outside budgets (run R3), with 85 and 97 ps of slack on
# the paths. The inputs are bounded at their group's budget less 70 ps, since
# their registers stood up to 57 ps after a slice's mean clock arrival, and
# the outputs at their budget less 40 ps, since the collection's registers
# read outside delays up to 24 ps longer than their paths and setup. A bound
# from a slice's output pin starts its paths there, so the layout times no
# hold through the cl_ outputs, which kept 22 ps or more over their -min
# budgets in run R3; sign-off and the budget check time them in full.
set_max_delay 695 -ignore_clock_latency -to [get_pins u_slice*/cfg_fit_thresh*]
set_max_delay 580 -ignore_clock_latency -to [get_pins u_slice*/rst_n]
set_max_delay 580 -ignore_clock_latency -to [get_pins u_slice*/cl_ready]
set_max_delay 625 -ignore_clock_latency -from [get_pins u_slice*/cl_data*]
set_max_delay 750 -ignore_clock_latency -from [get_pins u_slice*/cl_valid]
set_max_delay 570 -ignore_clock_latency -from [get_pins u_slice*/cl_last]
