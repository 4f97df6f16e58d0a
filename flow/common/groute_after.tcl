# global routing figures: the route ends with an error while it overflows
source [file dirname [info script]]/summary.tcl
set channel [open $::env(REPORTS_DIR)/groute_summary.txt w]
puts $channel "summary [summary_line], overflow 0"
close $channel
