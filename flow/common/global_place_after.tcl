# memory clock gates, the scan chains, then checks
#
# The checks come after the stitch, since every SI is open until then and
# would count as an unconstrained endpoint.
set hook_dir [file dirname [info script]]
source $hook_dir/memory_gates.tcl
source $hook_dir/scan_stitch.tcl
source $hook_dir/place_checks.tcl
