# procedures of the recovery stage: smaller sizes and higher threshold
# voltages on the routed level
#
# Cells change wherever setup at the slow corner keeps RECOVER_SETUP_GUARD and
# hold at both corners keeps HOLD_SLACK_MARGIN, and an end that is already
# under either is never made worse. Changes go in batches of falling slack;
# where a path breaks a bound, changed cells on it go back until it holds
# again, and stay as they are from then on.

set ::block [ord::get_db_block]
set ::setup_guard $::env(RECOVER_SETUP_GUARD)
set ::hold_guard $::env(HOLD_SLACK_MARGIN)
set ::flavours {SL L R}
set ::frozen [dict create]

proc flavour { master_name } {
  if { [regexp {_(SL|L|R)$} $master_name -> flavour] } {
    return $flavour
  }
  return ""
}

# memories, partitions, taps, fill and decaps; tie cells count as cells
proc is_physical { master } {
  set name [$master getName]
  return [expr { [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} \
                   || [string match FILLER* $name] || [string match DECAP* $name] \
                   || [string match TAPCELL* $name] }]
}

# cells, and their leakage in uW at the slow corner, by flavour
proc census { } {
  set scene [lindex [sta::scenes] 0]
  set counts [dict create SL 0 L 0 R 0]
  set leakage [dict create SL 0.0 L 0.0 R 0.0]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set flavour [flavour [$master getName]]
    if { [is_physical $master] || $flavour == "" } {
      continue
    }
    dict incr counts $flavour
    set power [sta::instance_power [sta::find_instance [$inst getName]] $scene]
    dict set leakage $flavour [expr { [dict get $leakage $flavour] + [lindex $power 2] * 1e6 }]
  }
  return [list $counts $leakage]
}

proc census_line { counts leakage } {
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set words [list [format "%d cells" $cells]]
  foreach flavour $::flavours {
    lappend words [format "%s %d (%.1f%%) %.3f uW" $flavour [dict get $counts $flavour] \
      [expr { 100.0 * [dict get $counts $flavour] / max($cells, 1) }] [dict get $leakage $flavour]]
  }
  lappend words [format "leakage %.3f uW" [tcl::mathop::+ {*}[dict values $leakage]]]
  return [join $words ", "]
}

proc timing_line { } {
  return [format "slow setup %.1f ps hold %.1f ps, fast hold %.1f ps" \
    [worst_slack_ps slow max] [worst_slack_ps slow min] [worst_slack_ps fast min]]
}

# Cells that may change, by the timer's name: standard cells off the clock
# network, clock gates and dont_touch aside. Odb keeps names with escaped
# brackets, the timer without, so the timer's objects are kept by name.
proc candidates { } {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if { [is_physical $master] || [$inst isDoNotTouch] || [flavour [$master getName]] == "" } {
      continue
    }
    set cell [sta::find_instance [$inst getName]]
    if { [get_property $cell is_clock_gate] } {
      continue
    }
    set clocked 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if { [get_property $pin is_clock] } {
        set clocked 1
      }
    }
    if { !$clocked } {
      set name [get_full_name $cell]
      set ::cell_of($name) $cell
      set ::inst_of($name) $inst
      lappend found $name
    }
  }
  return $found
}

proc master_of { name } {
  return [[$::inst_of($name) getMaster] getName]
}

# worst setup and hold slack through a cell, in ps, clock pins aside
proc cell_slacks { name } {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects $::cell_of($name)] {
    if { [get_property $pin is_clock] } {
      continue
    }
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] } {
      set setup [expr { min($setup, $slack) }]
    }
    set slack [get_property $pin slack_min]
    if { [string is double -strict $slack] } {
      set hold [expr { min($hold, $slack) }]
    }
  }
  return [list $setup $hold]
}

# delay from the latest input to the latest output of a cell, in ps
proc cell_delay { name } {
  set in 0.0
  set out 0.0
  foreach pin [get_pins -of_objects $::cell_of($name)] {
    set arrival [get_property $pin arrival_max]
    if { ![string is double -strict $arrival] } {
      continue
    }
    if { [get_property $pin direction] == "output" } {
      set out [expr { max($out, $arrival) }]
    } elseif { ![get_property $pin is_clock] } {
      set in [expr { max($in, $arrival) }]
    }
  }
  return [expr { max(1.0, $out - $in) }]
}

proc change { name master_name } {
  replace_cell $::cell_of($name) [lindex [get_lib_cells */$master_name] 0]
}

proc usable { master_name } {
  set cells [get_lib_cells -quiet */$master_name]
  return [expr { [llength $cells] > 0 && ![get_property [lindex $cells 0] dont_use] }]
}

# ends under a bound, endpoint pin to slack in ps
proc ends_under { kind bound } {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay $kind -slack_max $bound \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [$path_end pin]]
    set slack [expr { [$path_end slack] * 1e12 }]
    if { ![dict exists $ends $pin] || $slack < [dict get $ends $pin] } {
      dict set ends $pin $slack
    }
  }
  return $ends
}

# path ends under a bound that the batch made worse, with the shortfall in ps
proc broken { kind bound before } {
  set found {}
  foreach path_end [find_timing_paths -path_delay $kind -slack_max $bound \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [$path_end pin]]
    set slack [expr { [$path_end slack] * 1e12 }]
    set floor $bound
    if { [dict exists $before $pin] } {
      set floor [expr { min($bound, [dict get $before $pin]) }]
    }
    if { $slack < $floor - 0.05 } {
      lappend found [list $path_end [expr { $floor - $slack }]]
    }
  }
  return $found
}

# Cells on a path and its capture clock path, then the cells beside it: the
# other loads of its nets, since a register's clock pin load moves its
# neighbours' clock too, and the fan-in of its cells' inputs to
# RECOVER_DEPTH levels, since the timer takes the slowest edge of all inputs
# on to an output.
proc path_cells { path_end } {
  set pins [[$path_end path] pins]
  set target [$path_end target_clk_path]
  if { $target != "NULL" } {
    lappend pins {*}[$target pins]
  }
  set on {}
  set nets {}
  foreach pin $pins {
    if { ![$pin is_top_level_port] } {
      lappend on [get_full_name [$pin instance]]
    }
    if { [$pin net] != "NULL" } {
      lappend nets [get_full_name [$pin net]]
    }
  }
  set on [lsort -unique $on]
  set beside {}
  foreach net [lsort -unique $nets] {
    foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
      if { ![$pin is_top_level_port] } {
        lappend beside [get_full_name [$pin instance]]
      }
    }
  }
  set level $on
  for { set depth 0 } { $depth < $::env(RECOVER_DEPTH) } { incr depth } {
    set next {}
    foreach name $level {
      foreach pin [get_pins -of_objects [sta::find_instance $name] -filter "direction == input"] {
        if { [$pin net] == "NULL" } {
          continue
        }
        foreach driver [get_pins -quiet -of_objects [$pin net] -filter "direction == output"] {
          if { ![$driver is_top_level_port] } {
            lappend next [get_full_name [$driver instance]]
          }
        }
      }
    }
    set level [lsort -unique $next]
    lappend beside {*}$level
  }
  return [list $on [lsort -unique $beside]]
}

# cells that drive a net with a pin over its slew or load limit
proc limit_drivers { } {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set drivers {}
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 0 || [$pin net] == "NULL" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [$pin net] -filter "direction == output"] {
      if { ![$driver is_top_level_port] } {
        lappend drivers [get_full_name [$driver instance]]
      }
    }
  }
  return [lsort -unique $drivers]
}

proc changed_among { names changed } {
  set found {}
  foreach name $names {
    if { [dict exists $changed $name] } {
      lappend found $name
    }
  }
  return $found
}

# A batch of {cell old new}. Where a path breaks a bound, the changed cells
# on it go back, the slowest first, until step_share of their delay covers
# the shortfall, and a growing multiple of it in later rounds; if none is on
# it, those beside it. After RECOVER_ROUNDS rounds all that are left on a
# broken path go back. Returns the cells that stayed changed.
proc settle { batch setup_bound hold_bound } {
  set setup_before [ends_under max $setup_bound]
  set hold_before [ends_under min $hold_bound]
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  set changed [dict create]
  foreach item $batch {
    lassign $item name old new
    dict set changed $name [list $old [cell_delay $name]]
  }
  foreach item $batch {
    lassign $item name old new
    change $name $new
  }
  for { set round 0 } { [dict size $changed] > 0 } { incr round } {
    set paths [concat [broken max $setup_bound $setup_before] [broken min $hold_bound $hold_before]]
    if { [llength $paths] == 0 } {
      break
    }
    set back {}
    foreach item $paths {
      lassign $item path_end shortfall
      lassign [path_cells $path_end] on beside
      set found [changed_among $on $changed]
      if { [llength $found] == 0 } {
        set found [changed_among $beside $changed]
      }
      if { [llength $found] == 0 && $round >= $::env(RECOVER_ROUNDS) } {
        set found [dict keys $changed]
      }
      set shortfall [expr { $round < $::env(RECOVER_ROUNDS) ? $shortfall * (1 + $round / 2.0) : 1e9 }]
      set slowest [lsort -real -decreasing -index 0 [lmap name $found { list [lindex [dict get $changed $name] 1] $name }]]
      set covered 0.0
      foreach entry $slowest {
        lassign $entry delay name
        lappend back $name
        set covered [expr { $covered + $::step_share * $delay }]
        if { $covered >= $shortfall } {
          break
        }
      }
    }
    foreach name [lsort -unique $back] {
      change $name [lindex [dict get $changed $name] 0]
      dict unset changed $name
      dict set ::frozen $name 1
    }
  }

  # slew and load limits hold as they did: changed cells that drive a net
  # over a limit go back, and if none does, all of them
  for { set round 0 } { [dict size $changed] > 0 && ([sta::max_slew_violation_count] > $slews \
                                                      || [sta::max_capacitance_violation_count] > $loads) } { incr round } {
    set back [changed_among [limit_drivers] $changed]
    if { [llength $back] == 0 || $round >= $::env(RECOVER_ROUNDS) } {
      set back [dict keys $changed]
    }
    foreach name $back {
      change $name [lindex [dict get $changed $name] 0]
      dict unset changed $name
      dict set ::frozen $name 1
    }
  }
  return [dict keys $changed]
}

# Sizes: the next smaller cell of the same function and flavour, where setup
# and hold both keep RECOVER_SIZE_EXTRA over their bounds, for the nets that
# are routed again. Only cells of the highest flavour shrink, since a flavour
# step saves far more leakage than a size for the same slack. Returns the
# cells made smaller.
proc recover_sizes { } {
  set ::step_share $::env(RECOVER_SIZE_SHARE)
  set setup_bound [expr { $::setup_guard + $::env(RECOVER_SIZE_EXTRA) }]
  set hold_bound [expr { $::hold_guard + $::env(RECOVER_SIZE_EXTRA) }]
  set cells [candidates]
  set resized [dict create]
  foreach level $::env(RECOVER_LEVELS) {
    set batch {}
    foreach name $cells {
      if { [dict exists $::frozen $name] || [dict exists $resized $name] } {
        continue
      }
      set master_name [master_of $name]
      if { [flavour $master_name] != [lindex $::flavours end] } {
        continue
      }
      set current [lindex [get_lib_cells */$master_name] 0]
      set area [get_property $current area]
      set smaller ""
      set smaller_area 0
      foreach cell [sta::find_equiv_cells $current] {
        set cell_name [get_name $cell]
        if { [flavour $cell_name] != [flavour $master_name] || ![usable $cell_name] } {
          continue
        }
        set cell_area [get_property $cell area]
        if { $cell_area < $area && $cell_area > $smaller_area } {
          set smaller $cell_name
          set smaller_area $cell_area
        }
      }
      if { $smaller == "" } {
        continue
      }
      lassign [cell_slacks $name] setup hold
      if { $setup >= $setup_bound + $level && $hold >= $hold_bound } {
        lappend batch [list $name $master_name $smaller]
      }
    }
    if { [llength $batch] == 0 } {
      continue
    }
    set kept [settle $batch $setup_bound $hold_bound]
    foreach name $kept {
      dict set resized $name 1
    }
    utl::info FLW 972 "sizes at $level ps over the guard: [llength $kept] of [llength $batch] cells smaller"
  }
  return [dict keys $resized]
}

# threshold voltage, one step at a time
proc recover_flavours { } {
  set ::step_share $::env(RECOVER_FLAVOUR_SHARE)
  set cells [candidates]
  foreach level $::env(RECOVER_LEVELS) {
    for { set pass 0 } { $pass < 2 } { incr pass } {
      set batch {}
      foreach name $cells {
        if { [dict exists $::frozen $name] } {
          continue
        }
        set master_name [master_of $name]
        set step [lsearch $::flavours [flavour $master_name]]
        if { $step < 0 || $step == [llength $::flavours] - 1 } {
          continue
        }
        set higher [regsub {_(SL|L|R)$} $master_name _[lindex $::flavours [expr { $step + 1 }]]]
        if { ![usable $higher] } {
          continue
        }
        lassign [cell_slacks $name] setup hold
        if { $setup >= $::setup_guard + $level } {
          lappend batch [list $name $master_name $higher]
        }
      }
      if { [llength $batch] == 0 } {
        break
      }
      set kept [settle $batch $::setup_guard $::hold_guard]
      utl::info FLW 974 "flavours at $level ps over the guard: [llength $kept] of [llength $batch] cells one step higher"
    }
  }
}
