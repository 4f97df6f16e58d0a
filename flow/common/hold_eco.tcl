# hold at the fast corner as sign-off reads it, and delay cells where it
# falls short of the release's bar
#
# Sign-off times one corner a session, and the ports count from the register
# nearest that corner's mean clock arrival. With both corners loaded another
# register can win, and with it the credit for the clock path that it shares
# with a path's own register, so the flow's port slacks move by a few ps or
# more. The ends are therefore found with the fast corner alone (step ends),
# their setup is read with the slow corner alone (step room), and the cells go
# in with both corners loaded (step fix), judged by the hold that each adds at
# the fast corner and the setup that it takes at the slow one, which the
# reference does not change.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 1_2_yosys.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/summary.tcl
source [file dirname [info script]]/reroute.tcl

set block [ord::get_db_block]
set target $::env(HOLD_ECO_TARGET)
set setup_guard $::env(RECOVER_SETUP_GUARD)
set ends_file $::env(RESULTS_DIR)/hold_eco_ends.txt
set report [open $::env(REPORTS_DIR)/hold_eco.txt a]

proc extract { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc worst_to { name kind corner } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 0 } {
    set pin [get_ports -quiet $name]
  }
  if { [llength $pin] == 0 } {
    return ""
  }
  set path_ends [find_timing_paths -to $pin -path_delay $kind -corner $corner -group_path_count 1]
  if { [llength $path_ends] == 0 } {
    return ""
  }
  return [expr { [[lindex $path_ends 0] slack] * 1e12 }]
}

# ports against the routed clock arrival, as in sign-off
extract hold_eco_$::env(HOLD_ECO_STEP)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

if { $::env(HOLD_ECO_STEP) == "ends" } {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $target \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [$path_end pin]]
    set slack [expr { [$path_end slack] * 1e12 }]
    if { ![dict exists $ends $pin] || $slack < [dict get $ends $pin] } {
      dict set ends $pin $slack
    }
  }

  # A partition link short of its -min outside budget lacks that delay on the
  # top's side: the ends of its hold paths at the fast corner are listed so
  # that the fix gives them what the link lacks against BUDGET_ECO_TARGET.
  # The list is taken once, since only the budget check measures it again.
  set short_min $::env(RESULTS_DIR)/budget_short_min.txt
  if { [env_var_exists_and_non_empty BUDGET_ECO_TARGET] && [file exists $short_min] } {
    set channel [open $short_min]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    file rename -force $short_min $short_min.used
    set links 0
    foreach line $lines {
      if { [string trim $line] == "" } {
        continue
      }
      lassign $line name direction mode corner outside budget slack
      set lacking [expr { $::env(BUDGET_ECO_TARGET) - $slack }]
      set pin [get_pins $name]
      if { $direction == "input" } {
        set path_ends [find_timing_paths -to $pin -path_delay min -corner fast -group_path_count 1]
      } else {
        set path_ends [find_timing_paths -through $pin -path_delay min -corner fast -group_path_count 100 -endpoint_path_count 1]
      }
      foreach path_end $path_ends {
        set end_name [get_full_name [$path_end pin]]
        set level [format %.2f [expr { min([$path_end slack] * 1e12, $target - $lacking) }]]
        if { ![dict exists $ends $end_name] || $level < [dict get $ends $end_name] } {
          dict set ends $end_name $level
        }
      }
      puts $report [format "budget min: %s %.1f ps short at %s, %d ends to gain %.1f ps" $name [expr { -$slack }] $corner [llength $path_ends] $lacking]
      incr links
    }
    puts $report "budget min: $links links short of their -min outside budget"
  }
  set channel [open $ends_file w]
  dict for {pin slack} $ends {
    puts $channel [list $pin [format %.2f $slack]]
  }
  close $channel
  if { [env_var_exists_and_non_empty HOLD_ECO_FLAT_TARGET] } {
    write_verilog $::env(RESULTS_DIR)/hold_eco_top.v
  }
  set worst [worst_slack_ps fast min]
  puts $report [format "fast corner alone: hold %.1f ps, %d ends under %.1f ps" $worst [dict size $ends] $target]
  close $report
  utl::info FLW 981 [format "hold at the fast corner alone: %.1f ps, %d ends under %.1f ps" $worst [dict size $ends] $target]
  exit
}

# A top's ends under flat timing's target join them, their slack raised by
# the difference of the targets. Flat timing runs in the same timer on the
# same extraction, so it needs no allowance for sign-off.
proc read_ends { file } {
  set ends [dict create]
  set channel [open $file]
  foreach line [split [string trim [read $channel]] "\n"] {
    if { [string trim $line] != "" && ![string match spare_* [lindex $line 0]] } {
      dict set ends [lindex $line 0] [lindex $line 1]
    }
  }
  close $channel
  return $ends
}

if { $::env(HOLD_ECO_STEP) == "room" } {
  set ends [read_ends $ends_file]
  if { [env_var_exists_and_non_empty HOLD_ECO_FLAT_TARGET] } {
    set flat [read_ends $::env(RESULTS_DIR)/hold_eco_flat_ends.txt]
    dict for {pin_name slack} $flat {
      set level [expr { $slack + $target - $::env(HOLD_ECO_FLAT_TARGET) }]
      if { ![dict exists $ends $pin_name] || $level < [dict get $ends $pin_name] } {
        dict set ends $pin_name [format %.2f $level]
      }
    }
    puts $report [format "flat timing: %d ends under %.1f ps" [dict size $flat] $::env(HOLD_ECO_FLAT_TARGET)]
  }

  set channel [open $ends_file w]
  dict for {pin_name slack} $ends {
    set setup [worst_to $pin_name max slow]
    puts $channel [list $pin_name $slack [expr { $setup == "" ? "none" : [format %.2f $setup] }]]
  }
  close $channel
  set worst [worst_slack_ps slow max]
  puts $report [format "slow corner alone: setup %.1f ps" $worst]
  close $report
  utl::info FLW 983 [format "setup at the slow corner alone: %.1f ps" $worst]
  exit
}

# budget: the top's partition links short of their frozen -max outside
# budget in flat timing (scripts/budget_report.py --short), and its own
# outputs with less setup slack there, are bounded in this session alone,
# each so that it misses its bound by what it lacks against
# BUDGET_ECO_TARGET, and repaired; only changed and new cells move
proc route_again { names stem } {
  set block [ord::get_db_block]
  set insts {}
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst != "NULL" } {
      lappend insts $inst
    }
  }
  set nets [signal_nets $insts]
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $names [$inst getName]] < 0 } {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  reroute_nets $nets ${stem}_congestion.rpt ${stem}_drc.rpt
}

if { $::env(HOLD_ECO_STEP) == "budget" } {
  set channel [open $::env(RESULTS_DIR)/budget_short.txt]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  if { [llength $lines] == 0 } {
    puts $report "budget: no partition link short"
    close $report
    exit
  }
  set bounded 0
  foreach line $lines {
    lassign $line name direction mode corner outside budget slack
    set lacking [expr { $::env(BUDGET_ECO_TARGET) - $slack }]
    # a partition's pin, or one of the top's own outputs
    if { [string first / $name] >= 0 } {
      set pin [get_pins $name]
      set side [expr { $direction == "input" ? "-to" : "-through" }]
    } else {
      set pin [get_ports $name]
      set side "-to"
    }
    set_max_delay 100000 -ignore_clock_latency $side $pin
    set path_ends [find_timing_paths $side $pin -path_delay max -corner slow -group_path_count 1]
    if { [llength $path_ends] == 0 } {
      puts $report "budget: $name has no path"
      continue
    }
    set start [expr { [[lindex $path_ends 0] slack] * 1e12 }]
    set_max_delay [expr { 100000 - $start - $lacking }] -ignore_clock_latency $side $pin
    puts $report [format "budget: %s %.1f ps over, bounded to gain %.1f ps" $name [expr { -$slack }] $lacking]
    incr bounded
  }

  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -skip_pin_swap
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string match FILLER* [[$inst getMaster] getName]] } {
      continue
    }
    if { ![dict exists $masters $name] || [dict get $masters $name] != [[$inst getMaster] getName] } {
      lappend changed $name
    }
  }
  route_again $changed budget_eco
  set still 0
  foreach line $lines {
    set name [lindex $line 0]
    if { [string first / $name] >= 0 } {
      set pin [get_pins $name]
      set side [expr { [lindex $line 1] == "input" ? "-to" : "-through" }]
    } else {
      set pin [get_ports $name]
      set side "-to"
    }
    set path_ends [find_timing_paths $side $pin -path_delay max -corner slow -group_path_count 1]
    if { [llength $path_ends] > 0 && [[lindex $path_ends 0] slack] < 0 } {
      incr still
    }
  }
  puts $report "budget: $bounded links bounded, [llength $changed] cells new or resized, $still still over their bound on estimated wires"
  close $report
  utl::info FLW 984 "budget ECO: $bounded links, [llength $changed] cells new or resized"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# fix: delay cells in front of each end, one at a time, until the end has
# gained what it lacked or setup would drop under the guard
set cell $::env(HOLD_ECO_CELL)
set most $::env(HOLD_ECO_MOST)
set channel [open $ends_file]
set lines [split [string trim [read $channel]] "\n"]
close $channel
if { [llength $lines] == 0 } {
  puts $report "no ends under the target"
  close $report
  exit
}

remove_fillers
global_route -start_incremental

set added {}
set short {}
set count 0
foreach line $lines {
  if { [string trim $line] == "" } {
    continue
  }
  lassign $line pin_name slack room
  set pin [get_pins -quiet $pin_name]
  if { [llength $pin] == 0 } {
    lappend short "$pin_name not an instance pin"
    continue
  }
  set lacking [expr { $target - $slack }]
  set start [worst_to $pin_name min fast]
  set setup_start [worst_to $pin_name max slow]
  set gained 0.0
  for { set step 0 } { $step < $most && $gained < $lacking } { incr step } {
    set inst [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_eco_$count -net_name hold_eco_net_$count]
    incr count
    set name [get_full_name $inst]
    set setup [worst_to $pin_name max slow]
    if { $room != "none" && $setup != "" && $room - ($setup_start - $setup) < $setup_guard } {
      remove_buffers [get_cells $name]
      lappend short [format "%s setup %.1f ps under the guard after %d cells" $pin_name \
                       [expr { $room - ($setup_start - $setup) }] $step]
      break
    }
    lappend added $name
    set gained [expr { [worst_to $pin_name min fast] - $start }]
  }
  puts $report [format "%s: %.2f ps short, %.2f ps gained" $pin_name $lacking $gained]
  if { $gained < $lacking } {
    lappend short [format "%s %.2f ps gained of %.2f" $pin_name $gained $lacking]
  }
}

route_again $added hold_eco

puts $report [format "added %d cells of %s in front of %d ends" [llength $added] $cell [llength $lines]]
foreach item $short {
  puts $report "short: $item"
}
close $report
utl::info FLW 982 "hold ECO: [llength $added] cells in front of [llength $lines] ends, [llength $short] short"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
