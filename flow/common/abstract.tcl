# views of a placed partition for the top: LEF and one corner's timing model
#
# One corner a session, since with several loaded every view takes the slow
# corner's clock-to-output. The constraints are read with timing_views set,
# which leaves out the clock port's driving cell: the model would count it
# into every arc.

source $::env(SCRIPTS_DIR)/load.tcl
set ::timing_views 1
load_design 3_place.odb $::env(ABSTRACT_SDC)

estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER) \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER).lib
if { $::env(ABSTRACT_CORNER) == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
