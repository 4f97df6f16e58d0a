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
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_256x34} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# shift mode holds the scan enable high, so the flip-flops take their scan inputs
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n dl_data* dl_valid dl_kind* dl_last cl_ready cfg_* scan_en scan_in*}]
# the timing views leave the clock driver out, because the model would count it into every arc
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# port budgets: 60% of the period outside, 40% inside
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset, synchronised at the top
set_input_delay {*}$outside -max 6000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# dl_ link
set_input_delay {*}$outside -max 6000 [get_ports {dl_data* dl_valid dl_kind* dl_last}]
set_input_delay {*}$outside -min 0 [get_ports {dl_data* dl_valid dl_kind* dl_last}]
set_output_delay {*}$outside -max 6000 [get_ports dl_credit]
set_output_delay {*}$outside -min 0 [get_ports dl_credit]

# cl_ link
set_output_delay {*}$outside -max 6000 [get_ports {cl_data* cl_valid cl_last}]
set_output_delay {*}$outside -min 0 [get_ports {cl_data* cl_valid cl_last}]
set_input_delay {*}$outside -max 6000 [get_ports cl_ready]
set_input_delay {*}$outside -min 0 [get_ports cl_ready]

# configuration and status
set_input_delay {*}$outside -max 6000 [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]
set_output_delay {*}$outside -max 6000 [get_ports st_*]
set_output_delay {*}$outside -min 0 [get_ports st_*]

# scan
set_input_delay {*}$outside -max 6000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 6000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
