# one unit, for mutant_proof.sh and release_proof.sh; settings in the environment
# (UNIT_*), of which UNIT_BOXES and UNIT_RESETS may be left out

set out_dir $env(UNIT_OUT)
file mkdir $out_dir
set_thread_count 2

foreach lib $env(UNIT_LIBS) {
  read_liberty $lib
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}
set rtl_options {}
if { [info exists env(UNIT_BOXES)] } {
  foreach box $env(UNIT_BOXES) {
    lappend rtl_options -blackbox $box
  }
}
read_rtl -top $env(UNIT_TOP) -unit_per_file -ignore_assertions {*}$rtl_options {*}$env(UNIT_FILES)

# the memory wrappers have no reset
if { ![info exists env(UNIT_RESETS)] } {
  set_reset_inputs rst_n
} elseif { $env(UNIT_RESETS) ne "" } {
  set_reset_inputs $env(UNIT_RESETS)
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

synthesize -effort low -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist -flat $out_dir/netlist.v
