# figures of the routed level, its clock tree and its scan chains
#
# The report before this read the parasitics once, which leaves the fast
# corner's hold a few ps off; each corner reads them here.

source [file dirname [info script]]/summary.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set channel [open $::env(REPORTS_DIR)/final_summary.txt w]
puts $channel "summary [summary_line]"
close $channel

set channel [open $::env(REPORTS_DIR)/clock_tree.txt w]
puts $channel "# clock insertion delay and skew of $::env(DESIGN_NAME), extracted parasitics"
close $channel
clock_report $::env(REPORTS_DIR)/clock_tree.txt

source [file dirname [info script]]/scan_report.tcl

if { [info exists ::env(PARTITION_CONTACTS)] } {
  source [file dirname [info script]]/partition_contacts.tcl
}
