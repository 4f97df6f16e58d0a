# spare cells among the placed registers, legalized with the rest; then
# timing and size after detailed placement, estimated parasitics, slow corner

source [file dirname [info script]]/spares.tcl
detailed_placement
check_placement -verbose

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/place_timing.rpt
set paths_report $::env(REPORTS_DIR)/place_paths.rpt

estimate_parasitics -placement
set wns [expr { [sta::worst_slack_cmd max] * 1e12 }]
set tns [expr { [sta::total_negative_slack_cmd max] * 1e12 }]

# cells by kind and flavour
set cells 0
set slvt 0
set flops 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] == "CORE_WELLTAP" } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] }]
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
  if { [string match SDFH* [$master getName]] && ![string match spare_* [$inst getName]] } {
    incr flops
  }
}

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] }]
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr { $used + double([$master getWidth]) * [$master getHeight] }]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set utilization [expr { 100.0 * $used / $core_area }]

set channel [open $report w]
puts $channel [format "summary WNS %.1f ps, TNS %.1f ps, utilization %.1f%%, %d cells (%d scan flops, SLVT %.1f%%)" \
  $wns $tns $utilization $cells $flops [expr { 100.0 * $slvt / max($cells, 1) }]]
puts $channel [format "core %.2f x %.2f um, cell area %.1f um2" \
  [expr { [$core dx] / double($dbu) }] [expr { [$core dy] / double($dbu) }] \
  [expr { $cell_area / double($dbu) / $dbu }]]
puts $channel ""
puts $channel "worst setup paths (slack ps, logic depth, start, end)"
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set path [$path_end path]
  set depth [expr { ([llength [$path pins]] - 2) / 2 }]
  puts $channel [format "%8.1f %4d  %s -> %s" [expr { [$path_end slack] * 1e12 }] $depth \
    [get_full_name [[$path start_path] pin]] [get_full_name [$path_end pin]]]
}
close $channel

report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $paths_report

# supplies reach every placed cell
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_def $::env(RESULTS_DIR)/3_place.def

# the netlist for the equivalence check, without the physical cells
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/3_place.v
