# clk and pclk, both at the tester's 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 34 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n presetn s_edge_tdata* s_edge_tvalid s_edge_tlast s_edge_tuser* s_seed_tdata* s_seed_tvalid s_seed_tlast s_seed_tuser m_flow_tready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_en scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_load 10 [all_outputs]

# port budgets against the mean arrival of each clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# s_edge_ stream
set_input_delay {*}$outside -max 450 [get_ports {s_edge_tdata* s_edge_tvalid s_edge_tlast s_edge_tuser*}]
set_input_delay {*}$outside -min 0 [get_ports {s_edge_tdata* s_edge_tvalid s_edge_tlast s_edge_tuser*}]
set_output_delay {*}$outside -max 450 [get_ports s_edge_tready]
set_output_delay {*}$outside -min 0 [get_ports s_edge_tready]

# s_seed_ stream
set_input_delay {*}$outside -max 500 [get_ports {s_seed_tdata* s_seed_tvalid s_seed_tlast s_seed_tuser}]
set_input_delay {*}$outside -min 0 [get_ports {s_seed_tdata* s_seed_tvalid s_seed_tlast s_seed_tuser}]
set_output_delay {*}$outside -max 500 [get_ports s_seed_tready]
set_output_delay {*}$outside -min 0 [get_ports s_seed_tready]

# m_flow_ stream
set_output_delay {*}$outside -max 560 [get_ports {m_flow_tdata* m_flow_tvalid m_flow_tlast m_flow_tuser}]
set_output_delay {*}$outside -min 0 [get_ports {m_flow_tdata* m_flow_tvalid m_flow_tlast m_flow_tuser}]
set_input_delay {*}$outside -max 560 [get_ports m_flow_tready]
set_input_delay {*}$outside -min 0 [get_ports m_flow_tready]

# apb_ and irq on pclk
set_input_delay {*}$apb_outside -max 4500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_outside -max 4500 [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr irq}]

# scan chains 0 to 7 on clk, chain 8 on pclk, each with half its period outside;
# scan_en is timed as an input, since it switches between shift and capture
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 5000 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 5000 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]
# reset inputs
# rst_n and presetn are asynchronous at the pins, and each enters a two-stage synchroniser in its own domain,
# so its first stage is bounded by one clk period and has no hold check
set_max_delay 1122 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_core_rst_sync.stage1*/D]
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_core_rst_sync.stage1*/D]
set_max_delay 1122 -ignore_clock_latency -from [get_ports presetn] -to [get_pins u_apb_rst_sync.stage1*/D]
set_false_path -hold -from [get_ports presetn] -to [get_pins u_apb_rst_sync.stage1*/D]

# handshakes into clk
# the configuration and read requests, the event acknowledge and the APB reset state are levels that enter
# two-stage synchronisers, so their first stages are bounded by one clk period and have no hold check
set_max_delay 1122 -ignore_clock_latency -from [get_clocks pclk] -to [get_pins {u_cfg_cross.u_req_sync.stage1*/D u_read_cross.u_req_sync.stage1*/D u_event_cross.u_ack_sync.stage1*/D u_apb_state_sync.stage1*/D}]
set_false_path -hold -from [get_clocks pclk] -to [get_pins {u_cfg_cross.u_req_sync.stage1*/D u_read_cross.u_req_sync.stage1*/D u_event_cross.u_ack_sync.stage1*/D u_apb_state_sync.stage1*/D}]

# the configuration words and the counter select are held from the request until its acknowledge, and the core
# takes them only once the request has passed its synchroniser
set_max_delay 1122 -ignore_clock_latency -from [get_clocks pclk] -to [get_pins {u_cfg_cross.c_values*/D u_read_cross.value*/D}]
set_false_path -hold -from [get_clocks pclk] -to [get_pins {u_cfg_cross.c_values*/D u_read_cross.value*/D}]

# handshakes into pclk
# The bounds start at clk's registers, not at the clock: scan_en, an input on clk in this mode, reaches these
# pins through the synchronised resets and is timed against its own budget.
# the configuration and read acknowledges, the event request and the core reset state are levels that enter
# two-stage synchronisers, so their first stages are bounded by one clk period and have no hold check
set_max_delay 1122 -ignore_clock_latency -from [all_registers -clock clk] -to [get_pins {u_cfg_cross.u_ack_sync.stage1*/D u_read_cross.u_ack_sync.stage1*/D u_event_cross.u_req_sync.stage1*/D u_core_state_sync.stage1*/D}]
set_false_path -hold -from [all_registers -clock clk] -to [get_pins {u_cfg_cross.u_ack_sync.stage1*/D u_read_cross.u_ack_sync.stage1*/D u_event_cross.u_req_sync.stage1*/D u_core_state_sync.stage1*/D}]

# the counter value and the events are held from the request until its acknowledge, and the APB domain takes
# them only once the request or acknowledge has passed its synchroniser
set_max_delay 1122 -ignore_clock_latency -from [all_registers -clock clk] -to [get_pins {u_apb_regs.apb_prdata*/D u_apb_regs.events*/D}]
set_false_path -hold -from [all_registers -clock clk] -to [get_pins {u_apb_regs.apb_prdata*/D u_apb_regs.events*/D}]
