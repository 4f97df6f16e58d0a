# smaller sizes and higher threshold voltages on the routed level
#
# Sizes go first, on trial: the resized cells' nets are routed again, which
# also moves the coupling of their neighbours a little, so hold paths that
# the new wires break take flavour steps up, and if any end is still worse
# than its bound, or the router left a violation, the whole trial is taken
# back. Flavours follow on the extracted wires; a flavour has the same
# footprint and pins, so no wire moves. The stage reads 5_route.odb, which
# make copies again from the router's output before each run and a level's
# hold recovery may have changed, and writes it back for the final stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source [file dirname [info script]]/summary.tcl
source [file dirname [info script]]/recovery.tcl
source [file dirname [info script]]/reroute.tcl

# parasitics as the final report extracts them, read at each corner
set spef $::env(RESULTS_DIR)/5_4_recover.spef
define_process_corner -ext_model_index 0 X
proc extract { } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::spef
  }
}

proc route_violations { } {
  set channel [open $::env(REPORTS_DIR)/recover_route_drc.rpt]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

# a hold path that the new wires broke takes a flavour step up on its first
# cell that has the setup slack for it
proc mend_hold { floors } {
  set ::step_share $::env(RECOVER_FLAVOUR_SHARE)
  for { set round 0 } { $round < $::env(RECOVER_ROUNDS) } { incr round } {
    set steps 0
    foreach item [broken min $::hold_guard $floors] {
      lassign [path_cells [lindex $item 0]] on beside
      foreach name $on {
        if { ![info exists ::cell_of($name)] } {
          continue
        }
        set master_name [master_of $name]
        set step [lsearch $::flavours [flavour $master_name]]
        if { $step < 0 || $step == [llength $::flavours] - 1 } {
          continue
        }
        lassign [cell_slacks $name] setup hold
        if { $setup >= $::setup_guard + $::step_share * [cell_delay $name] } {
          change $name [regsub {_(SL|L|R)$} $master_name _[lindex $::flavours [expr { $step + 1 }]]]
          incr steps
          break
        }
      }
    }
    if { $steps == 0 } {
      break
    }
  }
}

extract
set start_timing [timing_line]
lassign [census] start_counts start_leakage
utl::info FLW 971 "recovery from: $start_timing; [census_line $start_counts $start_leakage]"
set setup_floors [ends_under max $::setup_guard]
set hold_floors [ends_under min $::hold_guard]

set smaller {}
if { $::env(RECOVER_SIZES) } {
  begin_trial
  remove_fillers
  global_route -start_incremental
  set smaller [recover_sizes]
  set violations 0
  if { [llength $smaller] > 0 } {
    set nets [signal_nets [lmap name $smaller { set ::inst_of($name) }]]
    reroute_nets $nets recover_congestion.rpt recover_route_drc.rpt recover_antennas.log
    utl::info FLW 973 "[llength $nets] nets of [llength $smaller] resized cells routed again"
    set violations [route_violations]
    extract
    mend_hold $hold_floors
  } else {
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
  }
  set left [concat [broken max $::setup_guard $setup_floors] [broken min $::hold_guard $hold_floors]]
  if { [llength $left] > 0 || $violations > 0 } {
    end_trial -undo
    utl::warn FLW 976 "sizes taken back: [llength $left] ends worse than their bound and $violations routing violations after routing again"
    set smaller {}
  } else {
    end_trial -keep
  }
}

recover_flavours

# Drivers whose output the flow reads within RECOVER_SLEW_BOUND of the kit's
# 320 ps slew limit take the lower threshold voltage where setup and hold
# allow, since sign-off read a hold buffer of the stitch at 320.3 ps that the
# flow had under the limit. The flavour keeps the footprint and the wires.
set_max_transition $::env(RECOVER_SLEW_BOUND) [current_design]
set batch {}
foreach name [limit_drivers] {
  if { ![info exists ::cell_of($name)] } {
    continue
  }
  set master_name [master_of $name]
  set lower [regsub {_R$} $master_name _L]
  if { $lower != $master_name && [usable $lower] } {
    lappend batch [list $name $master_name $lower]
  }
}
set stronger [expr { [llength $batch] > 0 ? [llength [settle $batch $::setup_guard $::hold_guard]] : 0 }]
utl::info FLW 977 "slew: [llength $batch] drivers over $::env(RECOVER_SLEW_BOUND) ps, $stronger of them a flavour down"

set end_timing [timing_line]
lassign [census] end_counts end_leakage
utl::info FLW 975 "recovery to: $end_timing; [census_line $end_counts $end_leakage]"

set start_cells [tcl::mathop::+ {*}[dict values $start_counts]]
set end_cells [tcl::mathop::+ {*}[dict values $end_counts]]
set steps 0
foreach flavour {L R} weight {1 2} {
  incr steps [expr { $weight * ([dict get $end_counts $flavour] - [dict get $start_counts $flavour]) }]
}
set channel [open $::env(REPORTS_DIR)/recover.txt w]
puts $channel [format "summary %s, SLVT %.1f%% to %.1f%%, leakage %.3f to %.3f uW, %d smaller, %d flavour steps" \
  $end_timing [expr { 100.0 * [dict get $start_counts SL] / max($start_cells, 1) }] \
  [expr { 100.0 * [dict get $end_counts SL] / max($end_cells, 1) }] \
  [tcl::mathop::+ {*}[dict values $start_leakage]] [tcl::mathop::+ {*}[dict values $end_leakage]] \
  [llength $smaller] $steps]
puts $channel "before $start_timing"
puts $channel "before [census_line $start_counts $start_leakage]"
puts $channel "after $end_timing"
puts $channel "after [census_line $end_counts $end_leakage]"
puts $channel "guard setup $::setup_guard ps, hold $::hold_guard ps"
close $channel

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
