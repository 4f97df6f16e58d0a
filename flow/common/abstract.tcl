# views of a routed partition for the top: LEF and one corner's timing model
#
# One corner a session, since with several loaded every view takes the slow
# corner's clock-to-output. The constraints come without driving cells, which
# the model would count into every arc, and with the tree built, so that the
# model carries the partition's clock latency.

source $::env(SCRIPTS_DIR)/load.tcl
set ::timing_views 1
set ::clock_tree_built 1
load_design 6_final.odb $::env(ABSTRACT_SDC)

read_spef $::env(RESULTS_DIR)/6_final.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER) \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER).lib
if { $::env(ABSTRACT_CORNER) == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
