# figures for the run table

proc worst_slack_ps { corner kind } {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1] {
    set slack [expr { [$path_end slack] * 1e12 }]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return [expr { $worst == "" ? 0.0 : $worst }]
}

proc total_negative_ps { corner kind } {
  set total 0.0
  foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set total [expr { $total + [$path_end slack] * 1e12 }]
  }
  return $total
}

# cells, taps and macros over the core; no fill or decap
proc utilization_pct { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set used 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] } {
      continue
    }
    if { ![$master isBlock] && [$master getType] != "CORE_WELLTAP" } {
      incr cells
    }
    set used [expr { $used + double([$master getWidth]) * [$master getHeight] }]
  }
  return [list [expr { 100.0 * $used / ([$core dx] * double([$core dy])) }] $cells]
}

# setup and hold at each corner, utilization and cells, on one line
proc summary_line { } {
  set figures {}
  foreach corner $::env(CORNERS) {
    lappend figures [format "%s setup %.1f ps TNS %.1f ps hold %.1f ps" $corner \
      [worst_slack_ps $corner max] [total_negative_ps $corner max] [worst_slack_ps $corner min]]
  }
  lassign [utilization_pct] utilization cells
  return [format "%s, utilization %.1f%%, %d cells" [join $figures ", "] $utilization $cells]
}

# latency and skew at each corner, with the tree inside partitions and memories
# as their views give it
proc clock_report { file } {
  sta::redirect_file_append_begin $file
  foreach corner $::env(CORNERS) {
    puts "corner $corner"
    report_clock_latency -include_internal_latency -corner $corner
    report_clock_skew -include_internal_latency -corner $corner
    report_clock_skew -include_internal_latency -hold -corner $corner
  }
  sta::redirect_file_end
}
