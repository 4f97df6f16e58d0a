# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so they carry twice the cells' derate
foreach macro {fakeram_256x128 fakeram7_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n sx_data* sx_valid sx_last sx_tile* fo_ready scan_en scan_in*}]
# the timing views leave the clock driver out, because the model would count it into every arc
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# port budgets, frozen: the shift clock's paths keep 60% of the period
# outside, and the hold budgets are those of functional mode (run B1)
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset, synchronised at the top
set_input_delay {*}$outside -max 6000 [get_ports rst_n]
set_input_delay {*}$outside -min 70 [get_ports rst_n]

# sx_ link from the collection
set_input_delay {*}$outside -max 6000 [get_ports sx_data*]
set_input_delay {*}$outside -min 20 [get_ports sx_data*]
set_input_delay {*}$outside -max 6000 [get_ports sx_valid]
set_input_delay {*}$outside -min 30 [get_ports sx_valid]
set_input_delay {*}$outside -max 6000 [get_ports sx_last]
set_input_delay {*}$outside -min 35 [get_ports sx_last]
set_input_delay {*}$outside -max 6000 [get_ports sx_tile*]
set_input_delay {*}$outside -min 25 [get_ports sx_tile*]
set_output_delay {*}$outside -max 6000 [get_ports sx_ready]
set_output_delay {*}$outside -min 30 [get_ports sx_ready]

# fo_ link to the egress
set_output_delay {*}$outside -max 6000 [get_ports fo_data*]
set_output_delay {*}$outside -min -5 [get_ports fo_data*]
set_output_delay {*}$outside -max 6000 [get_ports fo_valid]
set_output_delay {*}$outside -min 0 [get_ports fo_valid]
set_output_delay {*}$outside -max 6000 [get_ports fo_last]
set_output_delay {*}$outside -min -5 [get_ports fo_last]
set_output_delay {*}$outside -max 6000 [get_ports fo_user]
set_output_delay {*}$outside -min 0 [get_ports fo_user]
set_input_delay {*}$outside -max 6000 [get_ports fo_ready]
set_input_delay {*}$outside -min 10 [get_ports fo_ready]

# status
set_output_delay {*}$outside -max 6000 [get_ports st_frame_done]
set_output_delay {*}$outside -min 5 [get_ports st_frame_done]

# scan, with scan_en timed as an input, since it switches between shift and capture
set_input_delay {*}$outside -max 6000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 6000 [get_ports scan_in*]
set_input_delay {*}$outside -min 80 [get_ports scan_in*]
set_output_delay {*}$outside -max 6000 [get_ports scan_out*]
set_output_delay {*}$outside -min -20 [get_ports scan_out*]
