# checks, memory clock gates, then the scan chains
set hook_dir [file dirname [info script]]
source $hook_dir/place_checks.tcl
source $hook_dir/memory_gates.tcl
source $hook_dir/scan_stitch.tcl
