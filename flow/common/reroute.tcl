# signal nets on the pins of the given instances
proc signal_nets { insts } {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

# The caller takes out the fill and starts the incremental global route
# before it changes any cell. Antennas are checked only where a report is
# named.
proc reroute_nets { nets congestion_report drc_report { antenna_report "" } } {
  foreach net $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$congestion_report

  set route_args [list -output_drc $::env(REPORTS_DIR)/$drc_report -verbose 1]
  if { [env_var_exists_and_non_empty OR_SEED] } {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  if { [repair_antennas] } {
    detailed_route {*}$route_args
  }
  if { $antenna_report != "" } {
    check_antennas -report_file $::env(REPORTS_DIR)/$antenna_report
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
