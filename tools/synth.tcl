# run as: gatesyn tools/synth.tcl, with the settings in the environment (see tools.mk)

set out_dir $env(SYNTH_OUT_DIR)
file mkdir $out_dir

set_thread_count $env(SYNTH_THREADS)

# libraries: the slow corner's cells in every flavour, macros last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)
read_lef $env(SYNTH_LEFS)

# sources
set rtl_options {}
foreach parameter $env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl -top $env(SYNTH_TOP) -unit_per_file -ignore_assertions {*}$rtl_options {*}$env(SYNTH_FILES)

set_reset_inputs $env(SYNTH_RESETS)

# registers pair by name with the RTL, in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if { $env(SYNTH_UNITS) } {
  set_keep_hierarchy -all -min_size 50
}

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells_flat.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 5 > $out_dir/paths.txt
write_hints $out_dir/hints
write_netlist -flat $out_dir/netlist.v
