# clk
create_clock -name clk -period 1122 [get_ports clk]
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

# functional mode holds the scan enable low, so the chains are timed only in shift mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n sx_data* sx_valid sx_last sx_tile* fo_ready scan_en scan_in*}]
# the timing views leave the clock driver out, because the model would count it into every arc
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# port budgets: 60% of the period outside, 40% inside
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset, synchronised at the top
set_input_delay {*}$outside -max 673 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# sx_ link from the collection
set_input_delay {*}$outside -max 673 [get_ports {sx_data* sx_valid sx_last sx_tile*}]
set_input_delay {*}$outside -min 0 [get_ports {sx_data* sx_valid sx_last sx_tile*}]
set_output_delay {*}$outside -max 673 [get_ports sx_ready]
set_output_delay {*}$outside -min 0 [get_ports sx_ready]

# fo_ link to the egress
set_output_delay {*}$outside -max 673 [get_ports {fo_data* fo_valid fo_last fo_user}]
set_output_delay {*}$outside -min 0 [get_ports {fo_data* fo_valid fo_last fo_user}]
set_input_delay {*}$outside -max 673 [get_ports fo_ready]
set_input_delay {*}$outside -min 0 [get_ports fo_ready]

# status
set_output_delay {*}$outside -max 673 [get_ports st_*]
set_output_delay {*}$outside -min 0 [get_ports st_*]

# scan
set_input_delay {*}$outside -max 673 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 673 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
