# metal-only ECO on a released routed level: the level's edits take spare
# cells by query and join them to the logic, the changed nets alone are routed
# again, and no cell is added, removed, moved or resized

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

# base layers at the start
set start_cells {}
foreach instance [$block getInsts] {
  dict set start_cells [$instance getName] [list [[$instance getMaster] getName] {*}[$instance getLocation] [$instance getOrient]]
}

proc eco_error { message } {
  error "ECO: $message"
}

# names are matched as the netlist writes them, without the database's escapes
proc plain_name { instance } {
  return [string map {\\ ""} [$instance getName]]
}

proc glob_quote { text } {
  return [string map {[ \\[ ] \\] * \\* ? \\? \\ \\\\} $text]
}

proc find_one { pattern } {
  set found {}
  foreach instance [[ord::get_db_block] getInsts] {
    if { [string match $pattern [plain_name $instance]] } {
      lappend found $instance
    }
  }
  if { [llength $found] != 1 } {
    eco_error "[llength $found] instances match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc find_all { pattern } {
  set found {}
  foreach instance [[ord::get_db_block] getInsts] {
    if { [string match $pattern [plain_name $instance]] } {
      lappend found $instance
    }
  }
  if { [llength $found] == 0 } {
    eco_error "no instance matches $pattern"
  }
  return $found
}

proc find_iterm { instance pin } {
  set iterm [$instance findITerm $pin]
  if { $iterm == "NULL" } {
    eco_error "[$instance getName] has no pin $pin"
  }
  return $iterm
}

proc pin_net { instance pin } {
  set net [[find_iterm $instance $pin] getNet]
  if { $net == "NULL" } {
    eco_error "[$instance getName]/$pin is on no net"
  }
  return $net
}

proc centre { instance } {
  set box [$instance getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

proc distance_um { first second } {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { (abs($x1 - $x2) + abs($y1 - $y2)) / double($units) }]
}

# the plan's region of a cell, by its name; the last region takes the rest
proc region_of { name } {
  foreach region $::spare_regions {
    if { [string match [lindex $region 1] $name] } {
      return [lindex $region 0]
    }
  }
  eco_error "no region of the plan holds $name"
}

set touched_nets {}
proc touch { net } {
  if { [lsearch -exact $::touched_nets [$net getName]] < 0 } {
    lappend ::touched_nets [$net getName]
  }
}

# The nearest free spare of a kind to the logic that it joins, within the
# reach that the plan gives the kind in that logic's region.
set used_spares {}
proc take_spare { kind near } {
  set region [region_of [plain_name $near]]
  if { ![info exists ::spare_reach($region,$kind)] } {
    eco_error "the plan gives no reach for $kind in region $region"
  }
  set best "NULL"
  set best_distance 0
  foreach instance [[ord::get_db_block] getInsts] {
    set name [$instance getName]
    if { ![regexp "^spare_\[a-z\]+_c\[0-9\]+_${kind}_\[0-9\]+\$" $name] || [dict exists $::used_spares $name] } {
      continue
    }
    set distance [distance_um $instance $near]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $instance
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    eco_error "no free spare $kind"
  }
  set reach $::spare_reach($region,$kind)
  if { $best_distance > $reach } {
    eco_error "the nearest free $kind, [$best getName], is [format %.1f $best_distance] um from [$near getName], beyond its reach of $reach um"
  }
  dict set ::used_spares [$best getName] [list $kind [$near getName] $region $best_distance $reach]
  $best setDoNotTouch 0
  return $best
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return [$iterm getInst]
    }
  }
  eco_error "no cell drives [$net getName]"
}

proc pin_slack { instance pin } {
  set paths [find_timing_paths -through [get_pins "[$instance getName]/$pin"] -path_delay max]
  if { [llength $paths] == 0 } {
    eco_error "no path through [$instance getName]/$pin"
  }
  return [get_property [lindex $paths 0] slack]
}

# a spare input leaves its cluster's tie for a net of the logic
proc spare_input { spare pin net } {
  set iterm [find_iterm $spare $pin]
  set tie [$iterm getNet]
  if { $tie == "NULL" || ![string match spare_*_low_* [$tie getName]] } {
    eco_error "[$spare getName]/$pin is not on its cluster's tie"
  }
  # the ties are dont_touch against repair; the cut itself is the change
  $tie setDoNotTouch 0
  $iterm disconnect
  $tie setDoNotTouch 1
  touch $tie
  $iterm connect $net
  touch $net
  puts $::report "cut [$spare getName]/$pin from [$tie getName], joined to [$net getName]"
}

proc spare_output { spare pin name } {
  set iterm [find_iterm $spare $pin]
  if { [$iterm getNet] != "NULL" } {
    eco_error "[$spare getName]/$pin already drives [[$iterm getNet] getName]"
  }
  if { [[ord::get_db_block] findNet $name] != "NULL" } {
    eco_error "a net $name exists already"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  $iterm connect $net
  touch $net
  puts $::report "new net $name from [$spare getName]/$pin"
  return $net
}

# a load leaves its net for another
proc move_load { instance pin net } {
  set iterm [find_iterm $instance $pin]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    $iterm disconnect
    touch $old
  }
  $iterm connect $net
  touch $net
  puts $::report "moved [$instance getName]/$pin from [expr { $old == "NULL" ? "no net" : [$old getName] }] to [$net getName]"
}

proc end_slack { instance pin } {
  set result {}
  foreach delay { max min } {
    set paths [find_timing_paths -to [get_pins "[$instance getName]/$pin"] -path_delay $delay]
    if { [llength $paths] == 0 } {
      eco_error "no $delay path to [$instance getName]/$pin"
    }
    lappend result [format %.1f [expr { [get_property [lindex $paths 0] slack] }]]
  }
  return $result
}

# a net that carries a function of the level's nets file, nearest to a cell
proc function_net { name near } {
  if { ![info exists ::eco_candidates($name)] } {
    eco_error "the level's nets file gives no function $name"
  }
  set best "NULL"
  foreach candidate $::eco_candidates($name) {
    set net [[ord::get_db_block] findNet $candidate]
    if { $net == "NULL" } {
      eco_error "no net $candidate in the database"
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      continue
    }
    set distance [distance_um $driver $near]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    eco_error "no driven net carries $name"
  }
  return $best
}
if { [env_var_exists_and_non_empty ECO_NETS] } {
  source $::env(ECO_NETS)
}

# ends whose slack the level's edits report before and after
set eco_ends {}

estimate_parasitics -placement
global_route -start_incremental
source $::env(ECO_EDITS)

# spares stay protected from later repair once they are in use
foreach name [dict keys $used_spares] {
  [$block findInst $name] setDoNotTouch 1
}

# routing of the changed nets alone; antennas are cured by metal bridges,
# since a diode is a cell of the base layers
foreach name $touched_nets {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bridge_antennas -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
if { $antenna_count > 0 } {
  eco_error "$antenna_count antenna violations after the metal bridges"
}
set violations [detailed_route -check_only -output_drc $::env(REPORTS_DIR)/eco_route_check.rpt -verbose 0]

# timing of the changed ends, on the same estimate as before the edits
estimate_parasitics -placement
foreach entry $eco_ends {
  lassign $entry instance pin before
  puts $report "slack [$instance getName]/$pin setup and hold before $before after [end_slack $instance $pin]"
}

# the base layers must be those of the start
set added {}
set changed {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if { ![dict exists $start_cells $name] } {
    lappend added $name
  } elseif { [dict get $start_cells $name] != [list [[$instance getMaster] getName] {*}[$instance getLocation] [$instance getOrient]] } {
    lappend changed $name
  }
}
set removed [expr { [dict size $start_cells] + [llength $added] - [llength [$block getInsts]] }]
foreach name $added {
  puts $report "added $name"
}
foreach name $changed {
  puts $report "changed $name"
}

set used_file [open $::env(ECO_USED) w]
dict for {name entry} $used_spares {
  lassign $entry kind logic region distance reach
  puts $used_file "$name $kind joins $logic ([format %.1f $distance] um, reach $reach um in region $region)"
}
close $used_file

foreach name $touched_nets {
  puts $report "rerouted $name"
}
puts $report "summary spares [dict size $used_spares] added [llength $added] removed $removed changed [llength $changed] rerouted [llength $touched_nets]"
close $report
if { [llength $added] > 0 || $removed != 0 || [llength $changed] > 0 } {
  eco_error "the base layers changed: [llength $added] cells added, $removed removed, [llength $changed] moved or resized"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
