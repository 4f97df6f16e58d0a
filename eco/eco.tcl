# functional ECO on the release's routed top: new cones for the changed
# registers, a sweep of the dead gates, placement of the new cells alone and an
# incremental route

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/../flow/common/reroute.tcl
source $::env(ECO_EDITS)

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc find_instance { name } {
  set instance [[ord::get_db_block] findInst $name]
  if { $instance == "NULL" } {
    error "ECO: no instance $name in the database"
  }
  return $instance
}

proc find_iterm { instance pin } {
  set iterm [$instance findITerm $pin]
  if { $iterm == "NULL" } {
    error "ECO: [$instance getName] has no pin $pin"
  }
  return $iterm
}

proc output_iterm { instance } {
  foreach iterm [$instance getITerms] {
    if { [$iterm getSigType] == "SIGNAL" && [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return "NULL"
}

proc sink_count { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      incr count
    }
  }
  return $count
}

# a port's cone input is its input buffer's output
proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    error "ECO: no connected port $name"
  }
  set net [$bterm getNet]
  set sinks [$net getITerms]
  if { [llength $sinks] == 1 } {
    set buffer [[lindex $sinks 0] getInst]
    if { [string match BUF* [[$buffer getMaster] getName]] } {
      set net [[output_iterm $buffer] getNet]
    }
  }
  return $net
}

set touched_nets {}
proc touch { net } {
  global touched_nets
  if { [lsearch -exact $touched_nets [$net getName]] < 0 } {
    lappend touched_nets [$net getName]
  }
}

proc resolve { reference } {
  global new_nets
  switch [lindex $reference 0] {
    new {
      return $new_nets([lindex $reference 1])
    }
    pin {
      set iterm [find_iterm [find_instance [lindex $reference 1]] [lindex $reference 2]]
      if { [$iterm getNet] == "NULL" } {
        error "ECO: cone input [lindex $reference 1]/[lindex $reference 2] drives no net"
      }
      return [$iterm getNet]
    }
    port {
      return [port_net [lindex $reference 1]]
    }
  }
  error "ECO: unknown reference $reference"
}

# start state
set start_instances {}
foreach instance [$block getInsts] {
  dict set start_instances [$instance getName] [list [$instance getPlacementStatus] {*}[$instance getLocation]]
}
remove_fillers
global_route -start_incremental

# new nets and cells
foreach cell $eco_cells {
  foreach connection [lindex $cell 2] {
    set reference [lrange $connection 1 end]
    if { [lindex $reference 0] == "new" && ![info exists new_nets([lindex $reference 1])] } {
      set net [odb::dbNet_create $block [lindex $reference 1]]
      $net setSigType SIGNAL
      set new_nets([lindex $reference 1]) $net
    }
  }
}
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    error "ECO: no master $master_name"
  }
  set instance [odb::dbInst_create $block $master $name]
  lappend added $instance
  foreach connection $connections {
    set net [resolve [lrange $connection 1 end]]
    [find_iterm $instance [lindex $connection 0]] connect $net
    touch $net
  }
}

# changed registers onto their new cones
set old_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint instance_name pin reference
  set iterm [find_iterm [find_instance $instance_name] $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [resolve $reference]
  touch [resolve $reference]
  if { $old != "NULL" } {
    lappend old_nets [$old getName]
    puts $report "reconnected $instance_name/$pin from [$old getName]"
  }
}

# sweep: gates that drive nothing, back from the registers' old inputs
set removed {}
set work $old_nets
while { [llength $work] > 0 } {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if { $net == "NULL" || [sink_count $net] > 0 || [$net isSpecial] } {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "NULL" || [[$driver getMaster] isBlock] || [$driver isDoNotTouch] } {
    continue
  }
  set master [$driver getMaster]
  if { [[$master getLib] getName] == "NULL" } {
    continue
  }
  # registers and clock gates stay; they are not in a cone
  if { [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]] } {
    continue
  }
  foreach iterm [$driver getITerms] {
    if { [$iterm getSigType] == "SIGNAL" && [$iterm getIoType] == "INPUT" && [$iterm getNet] != "NULL" } {
      set input [$iterm getNet]
      $iterm disconnect
      touch $input
      lappend work [$input getName]
    }
  }
  lappend removed "[$driver getName] [$master getName]"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

# new cells near what they connect to, then legalised with every other cell locked
proc neighbour_centre { instance } {
  set x 0
  set y 0
  set count 0
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour != $instance && [$neighbour isPlaced] } {
        lassign [$neighbour getLocation] nx ny
        incr x $nx
        incr y $ny
        incr count
      }
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

set unplaced $added
for { set pass 0 } { $pass < 20 && [llength $unplaced] > 0 } { incr pass } {
  set waiting {}
  foreach instance $unplaced {
    set centre [neighbour_centre $instance]
    if { $centre == {} } {
      lappend waiting $instance
      continue
    }
    $instance setLocation {*}$centre
    $instance setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if { [llength $unplaced] > 0 } {
  error "ECO: [llength $unplaced] new cells have no placed neighbour"
}

foreach instance [$block getInsts] {
  if { [lsearch -exact $added $instance] < 0 && [$instance getPlacementStatus] == "PLACED" } {
    $instance setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach instance [$block getInsts] {
  set name [$instance getName]
  if { [dict exists $start_instances $name] && [lindex [dict get $start_instances $name] 0] == "PLACED" } {
    $instance setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# cells that moved, should any
set moved {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if { [dict exists $start_instances $name] && [lrange [dict get $start_instances $name] 1 2] != [$instance getLocation] } {
    lappend moved $name
  }
}

# timing of the new cones before routing
estimate_parasitics -placement
foreach endpoint $eco_endpoints {
  set pin "[lindex $endpoint 0]/[lindex $endpoint 1]"
  foreach delay { max min } {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay $delay]
    if { [llength $paths] == 0 } {
      error "ECO: no $delay path to $pin"
    }
    puts $report "slack_$delay $pin [format %.1f [get_property [lindex $paths 0] slack]]"
  }
}

# routing of the changed nets alone
set nets {}
foreach name $touched_nets {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    lappend nets $net
  }
}
reroute_nets $nets eco_congestion.rpt eco_route_drc.rpt eco_antennas.log

# the record, against the start database; fill cells are placed anew and not counted
set fill_patterns [lmap name $::env(FILL_CELLS) { string cat $name * }]
proc is_fill { instance } {
  global fill_patterns
  foreach pattern $fill_patterns {
    if { [string match $pattern [[$instance getMaster] getName]] } {
      return 1
    }
  }
  return 0
}
set added_count 0
foreach instance [$block getInsts] {
  if { ![dict exists $start_instances [$instance getName]] && ![is_fill $instance] } {
    puts $report "added [$instance getName] [[$instance getMaster] getName]"
    incr added_count
  }
}
foreach entry $removed {
  puts $report "removed $entry"
}
foreach name $moved {
  puts $report "moved $name"
}
foreach name $touched_nets {
  puts $report "rerouted $name"
}
puts $report "summary added $added_count removed [llength $removed] moved [llength $moved] rerouted [llength $touched_nets]"
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
