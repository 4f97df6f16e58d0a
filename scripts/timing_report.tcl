proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

proc slack_of {paths} {
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc clock_arrival {pin} {
  set clock_pins [get_pins -of_objects [get_property $pin instance] -filter "is_register_clock == 1"]
  if {[llength $clock_pins] == 0} {
    return [get_property $pin arrival_max_rise]
  }
  return [get_property [lindex $clock_pins 0] arrival_max_rise]
}

# Where a port's paths cross the partition's edge: the arrival at the pins
# inside on the port's net, the loads for an input and the driver for an
# output, the latest for max and the earliest for min, with the slack of the
# worst path through the port. The wire between those pins and the port counts
# to the outside.
proc boundary {pin direction paths kind} {
  if {[llength $paths] == 0} {
    return "- -"
  }
  set net [get_nets -quiet [get_full_name $pin]]
  if {[llength $net] == 0} {
    error "no net inside the port [get_full_name $pin]"
  }
  set wanted [expr {$direction eq "input" ? "input" : "output"}]
  set arrivals {}
  foreach leaf [get_pins -of_objects $net] {
    if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne $wanted} {
      continue
    }
    foreach edge {rise fall} {
      set arrival [get_property $leaf arrival_${kind}_$edge]
      if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
        lappend arrivals $arrival
      }
    }
  }
  if {[llength $arrivals] == 0} {
    error "no timed pin inside the port [get_full_name $pin]"
  }
  set arrival [expr {$kind eq "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]
  return [format "%.1f %.1f" $arrival [get_property [lindex $paths 0] slack]]
}

proc line {text} {
  puts $::report $text
}

# Only the derate lines are wanted from the partitions' constraints, so each file runs in a safe interpreter in
# which every other command does nothing.
proc memory_derates {files} {
  set found {}
  foreach file $files {
    set reader [interp create -safe]
    $reader eval {proc unknown {args} { return "" }}
    $reader alias get_lib_cells lib_cell_marker
    $reader alias set_timing_derate record_derate
    set ::derates {}
    set handle [open $file]
    $reader eval [read $handle]
    close $handle
    interp delete $reader
    lappend found {*}$::derates
  }
  return $found
}

proc lib_cell_marker {args} {
  return [list LIB_CELLS [lindex $args end]]
}

proc record_derate {args} {
  if {[lindex $args end 0] eq "LIB_CELLS"} {
    lappend ::derates $args
  }
}

set report [open $::env(TIMING_REPORT) w]

# design
foreach file [env_list TIMING_LIBS] {
  read_liberty $file
}
foreach file [env_list TIMING_NETLISTS] {
  read_verilog $file
}
link_design $::env(TIMING_TOP)
foreach {instance file} [env_list TIMING_SPEFS] {
  if {$instance eq "-"} {
    read_spef $file
  } else {
    read_spef -path $instance $file
  }
}

# constraints, with the tree built
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
foreach derate [memory_derates [env_list TIMING_MEMORY_SDCS]] {
  set_timing_derate {*}[lrange $derate 0 end-1] [get_lib_cells [lindex $derate end 1]]
}
set_propagated_clock [all_clocks]

line "design $::env(TIMING_TOP) with [llength [get_cells -hierarchical *]] cells"
with_output_to_variable annotation { report_parasitic_annotation }
line [string trim $annotation]

# spare cells drive no net, so their outputs have no parasitics by design
with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
set spare_outputs 0
foreach entry [split $unannotated "\n"] {
  if {[regexp {(^|[ /])spare_[A-Za-z0-9_]+/[A-Za-z0-9]+\s*$} [string trim $entry]]} {
    incr spare_outputs
  }
}
line "Spare outputs among them $spare_outputs"
line ""

# drivers without parasitics, one a line, for the run records
if {[info exists ::env(TIMING_UNANNOTATED)]} {
  set channel [open $::env(TIMING_UNANNOTATED) w]
  puts $channel [string trim $unannotated]
  close $channel
}

# worst path per group
foreach group [sta::path_group_names] {
  set setup [slack_of [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1]]
  set hold [slack_of [find_timing_paths -path_group [list $group] -path_delay min -group_path_count 1]]
  line "GROUP {$group} setup $setup hold $hold"
}

# paths from scan_en, which the functional mode holds at 0
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable] > 0} {
  set setup [slack_of [find_timing_paths -from $scan_enable -path_delay max]]
  set hold [slack_of [find_timing_paths -from $scan_enable -path_delay min]]
  line "FROM scan_en setup $setup hold $hold"
}
line ""
with_output_to_variable paths { report_checks -path_delay max -group_path_count 1 -fields {slew capacitance} -digits 1 }
line $paths
with_output_to_variable paths { report_checks -path_delay min -group_path_count 1 -digits 1 }
line $paths

# ports of the partitions
foreach instance [env_list TIMING_INSTANCES] {
  set pins [get_pins $instance/*]
  if {[llength $pins] == 0} {
    error "no instance $instance"
  }
  foreach pin $pins {
    set direction [get_property $pin direction]
    set late [find_timing_paths -through $pin -path_delay max]
    set setup [slack_of $late]
    set budget [expr {[env_list TIMING_BUDGET] ne ""}]
    set late_edge [expr {$budget ? [boundary $pin $direction $late max] : ""}]
    set early [find_timing_paths -through $pin -path_delay min]
    set hold [slack_of $early]
    set early_edge [expr {$budget ? [boundary $pin $direction $early min] : ""}]
    line "PORT $instance $direction [get_full_name $pin] setup $setup hold $hold"
    if {$budget} {
      line "BUDGET $instance $direction [get_full_name $pin] max $late_edge min $early_edge"
    }
  }
}
line ""

# the top's own outputs, for the budget ECO
if {[env_list TIMING_BUDGET] ne ""} {
  foreach port [all_outputs] {
    line "OUTPUT [get_full_name $port] setup [slack_of [find_timing_paths -to $port -path_delay max]]"
  }
  line ""
}

# from the input pins through the ingress register into each partition's memories
set memories [env_list TIMING_DISPATCH]
foreach instance [env_list TIMING_INSTANCES] {
  foreach memory $memories {
    foreach cell [get_cells -hierarchical -filter "ref_name == $memory"] {
      set name [get_full_name $cell]
      if {[string first "$instance/" $name] != 0} {
        continue
      }
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      set paths [find_timing_paths -through [get_pins $instance/dl_*] -to $inputs -path_delay max]
      if {[llength $paths] == 0} {
        line "DISPATCH $instance $memory $name none"
        continue
      }
      set path [lindex $paths 0]
      set start [get_property $path startpoint]
      set launch [clock_arrival $start]
      set arrival [get_property $path arrival]
      line [format "DISPATCH %s %s %s from %s arrival %.1f launch %.1f slack %.1f" $instance $memory $name \
        [get_full_name $start] $arrival $launch [get_property $path slack]]
      set register [get_property $start instance]
      set feed [find_timing_paths -from [all_inputs] -to $register -path_delay max]
      if {[llength $feed] > 0} {
        line [format "INGRESS %s from %s slack %.1f" [get_full_name $register] \
          [get_full_name [get_property [lindex $feed 0] startpoint]] [get_property [lindex $feed 0] slack]]
      }
      with_output_to_variable text { report_checks -through [get_pins $instance/dl_*] -to $inputs -path_delay max -digits 1 }
      line $text
    }
  }
}

# a loop's register-to-register paths
set loop [env_list TIMING_LOOP]
if {$loop ne ""} {
  set registers [get_cells -hierarchical $loop]
  if {[llength $registers] == 0} {
    error "no loop registers $loop"
  }
  set paths [find_timing_paths -from $registers -to $registers -path_delay max]
  if {[llength $paths] == 0} {
    line "LOOP $loop none"
  } else {
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set capture [get_property [get_property $path endpoint_clock_pin] arrival_min_rise]
    set period [get_property [get_property $path endpoint_clock] period]
    line [format "LOOP %s registers %d from %s to %s arrival %.1f launch %.1f capture %.1f required %.1f slack %.1f period %.1f" \
      $loop [llength $registers] [get_full_name $start] [get_full_name [get_property $path endpoint]] \
      [get_property $path arrival] [clock_arrival $start] $capture [get_property $path required] \
      [get_property $path slack] $period]
    with_output_to_variable text { report_checks -from $registers -to $registers -path_delay max -digits 1 }
    line $text
  }
}

# clock arrival at the registers, by partition and for the rest; memories and clock gates are no registers here
set groups [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
    continue
  }
  set name [get_full_name $pin]
  set owner top
  foreach instance [env_list TIMING_INSTANCES] {
    if {[string first "$instance/" $name] == 0} {
      set owner $instance
    }
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend groups "$owner [get_name $clock]" [list $early $late]
  }
}
dict for {key arrivals} $groups {
  set earliest [tcl::mathfunc::min {*}[lmap arrival $arrivals { lindex $arrival 0 }]]
  set latest [tcl::mathfunc::max {*}[lmap arrival $arrivals { lindex $arrival 1 }]]
  set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals { expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2} }]] / [llength $arrivals]}]
  line [format "LATENCY %s registers %d earliest %.1f latest %.1f mean %.1f" $key [llength $arrivals] $earliest $latest $mean]
}
with_output_to_variable text { report_clock_skew -digits 1 }
line $text
with_output_to_variable text { report_clock_latency -digits 1 }
line $text

# hold ends of the top's own cells under a bound, for the top's hold ECO
set ends_file [env_list TIMING_HOLD_ENDS]
if {$ends_file ne ""} {
  set channel [open $ends_file w]
  set kept 0
  foreach path [find_timing_paths -path_delay min -slack_max $::env(TIMING_HOLD_BELOW) \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set inside 0
    foreach instance [env_list TIMING_INSTANCES] {
      if {[string first "$instance/" $name] == 0} {
        set inside 1
      }
    }
    if {!$inside} {
      puts $channel [list $name [format %.2f [get_property $path slack]]]
      incr kept
    }
  }
  close $channel
  line "HOLD ENDS $kept under $::env(TIMING_HOLD_BELOW) ps"
}

line "TIMING DONE"
close $report
