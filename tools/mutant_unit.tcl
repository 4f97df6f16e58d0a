# one unit with a mutant, for mutant_proof.sh; settings in the environment (UNIT_*)

set out_dir $env(UNIT_OUT)
file mkdir $out_dir
set_thread_count 2

foreach lib $env(UNIT_LIBS) {
  read_liberty $lib
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}
read_rtl -top $env(UNIT_TOP) -unit_per_file -ignore_assertions {*}$env(UNIT_FILES)

set_reset_inputs rst_n
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

synthesize -effort low -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist -flat $out_dir/netlist.v
