# hold recovery on the routed top
#
# Hold is repaired at the clock tree on estimated wires and again on global
# routes, and the top gains hold from global routing to extraction on many
# paths (the stream inputs' median by about 10 ps), so part of the padding
# only keeps slack above the margin. Here the routed database is extracted
# and the constraints are read again with the tree built, so that the ports
# are read against the register that now stands nearest the mean clock
# arrival, as sign-off reads them. A hold buffer is taken out where the hold
# slack through it, less its own delay and what was already taken from the
# same endpoints, stays at the margin at every corner. Nothing is added.
#
# A hold buffer can stand in front of a long wire, whose load then falls on
# the driver (a gate on an input path went from 38 to 98 ps so), so a buffer
# goes only where the setup slack through its driver is at least 150 ps, and
# only one a driver. Every port keeps a buffer between it and the logic, and
# paths from or to a partition keep theirs, since the partitions' frozen -min
# budgets ask more than the margin.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/../common/reroute.tcl

set block [ord::get_db_block]
set margin $::env(HOLD_SLACK_MARGIN)
set guard 2.0
set setup_room 150.0
set report [open $::env(REPORTS_DIR)/hold_recovery.txt w]

proc extract { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc worst_ps { kind corner } {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1] {
    set slack [expr { [$path_end slack] * 1e12 }]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc timing_line { } {
  set figures {}
  foreach corner $::env(CORNERS) {
    lappend figures [format "%s setup %.1f ps hold %.1f ps" $corner [worst_ps max $corner] [worst_ps min $corner]]
  }
  return [join $figures ", "]
}

# a buffer beside a port may go only where another buffer stays between
# the port and the logic
proc is_plain_buffer { inst } {
  return [expr { ![[$inst getMaster] isBlock] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] }]
}

proc keeps_port_buffer { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if { [llength [$output getBTerms]] > 0 } {
    if { [llength [$input getITerms]] != 2 } {
      return 0
    }
    foreach iterm [$input getITerms] {
      if { [$iterm isOutputSignal] && ![is_plain_buffer [$iterm getInst]] } {
        return 0
      }
    }
  }
  if { [llength [$input getBTerms]] > 0 } {
    if { [llength [$input getITerms]] != 1 } {
      return 0
    }
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] && ![is_plain_buffer [$iterm getInst]] } {
        return 0
      }
    }
  }
  return 1
}

extract 5_4_recovery_before
puts $report "routed: [timing_line]"

# the ports against the routed clock arrival
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
puts $report "ports read again: [timing_line]"

remove_fillers
global_route -start_incremental

proc on_partition { pin } {
  if { [$pin is_top_level_port] } {
    return 0
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  return [expr { $inst != "NULL" && [[$inst getMaster] isBlock] }]
}

# each hold buffer at each corner: its own delay on its worst path, and the
# slack of every endpoint behind it through it
set candidates {}
set kept_partition 0
set kept_port 0
foreach cell [get_cells -quiet hold*] {
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  if { $inst == "NULL" || [$inst isDoNotTouch] } {
    continue
  }
  if { ![keeps_port_buffer $inst] } {
    incr kept_port
    continue
  }
  set output [get_pins $name/Y]
  set worst ""
  set corners {}
  set partition_path 0
  foreach corner $::env(CORNERS) {
    set path_ends [find_timing_paths -through $output -path_delay min -corner $corner \
                     -group_path_count 100000 -endpoint_path_count 1]
    if { [llength $path_ends] == 0 } {
      continue
    }
    set delay 0.0
    set input_arrival ""
    foreach point [get_property [lindex $path_ends 0] points] {
      set pin_name [get_full_name [get_property $point pin]]
      if { $pin_name == "$name/A" } {
        set input_arrival [get_property $point arrival]
      } elseif { $pin_name == "$name/Y" && $input_arrival != "" } {
        set delay [expr { [get_property $point arrival] - $input_arrival }]
      }
    }
    set ends {}
    foreach path_end $path_ends {
      if { [on_partition [$path_end pin]] || [on_partition [get_property $path_end startpoint]] } {
        set partition_path 1
      }
      set slack [expr { [$path_end slack] * 1e12 }]
      lappend ends [list [get_full_name [$path_end pin]] $slack]
      if { $worst == "" || $slack - $delay < $worst } {
        set worst [expr { $slack - $delay }]
      }
    }
    lappend corners [list $corner $delay $ends]
  }
  if { $partition_path } {
    incr kept_partition
  } elseif { $worst != "" } {
    lappend candidates [list $worst $name $corners]
  }
}

# the most slack first; what is taken from an endpoint counts against every
# later buffer in front of it
set spent [dict create]
set loaded [dict create]
set chosen {}
set kept_setup 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate worst name corners
  set fits 1
  foreach item $corners {
    lassign $item corner delay ends
    foreach end $ends {
      lassign $end endpoint slack
      set taken [expr { [dict exists $spent $corner,$endpoint] ? [dict get $spent $corner,$endpoint] : 0.0 }]
      if { $slack - $delay - $taken < $margin + $guard } {
        set fits 0
        break
      }
    }
  }
  if { !$fits } {
    continue
  }
  set driver_pin ""
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/A]]] {
    if { [get_property $pin direction] == "output" } {
      set driver_pin $pin
    }
  }
  if { $driver_pin != "" } {
    set driver_name [get_full_name $driver_pin]
    set setup [lindex [find_timing_paths -through $driver_pin -path_delay max -group_path_count 1] 0]
    if { [dict exists $loaded $driver_name] || ($setup != "" && [$setup slack] * 1e12 < $setup_room) } {
      incr kept_setup
      continue
    }
    dict set loaded $driver_name 1
  }
  foreach item $corners {
    lassign $item corner delay ends
    foreach end $ends {
      set key $corner,[lindex $end 0]
      dict set spent $key [expr { [dict exists $spent $key] ? [dict get $spent $key] + $delay : $delay }]
    }
  }
  lappend chosen $name
}

# out, with the nets on both sides routed again
set touched {}
foreach name $chosen {
  set inst [$block findInst $name]
  foreach pin {A Y} {
    lappend touched [[[$inst findITerm $pin] getNet] getName]
  }
}
if { [llength $chosen] > 0 } {
  remove_buffers [get_cells $chosen]
}
set nets {}
foreach net_name [lsort -unique $touched] {
  set net [$block findNet $net_name]
  if { $net != "NULL" } {
    lappend nets $net
  }
}
reroute_nets $nets congestion_hold_recovery.rpt 5_4_recovery_drc.rpt

extract 5_4_recovery_after
set after [timing_line]
puts $report "after: $after"
puts $report "hold buffers: [expr { [llength $candidates] + $kept_partition + $kept_port }] in all, $kept_port kept at ports, $kept_partition on partition paths, $kept_setup for setup at their driver, [llength $chosen] taken out; [llength $nets] nets routed again"
foreach name $chosen {
  puts $report "removed $name"
}
close $report
utl::info FLW 991 "hold recovery: [llength $chosen] of [llength $candidates] hold buffers taken out; $after"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
