# pins by edge segment
#
# PIN_SEGMENTS holds one entry for each run of pins:
#   {edge layers from to patterns centre}
# edge is north, south, east or west; layers are taken in turn from pin to pin;
# from and to are fractions of the edge, west to east or south to north;
# patterns name the ports in order, each bus from its lowest bit; an optional
# centre port is put exactly at the middle of the run.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

proc port_bit { name } {
  if { [regexp {\[([0-9]+)\]$} $name -> bit] } {
    return $bit
  }
  return 0
}

proc ports_in_order { patterns } {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      if { [lsearch -exact $names $name] < 0 && [lsearch -exact $group $name] < 0 } {
        lappend group $name
      }
    }
    if { [llength $group] == 0 } {
      utl::error FLW 901 "pin pattern $pattern matches no port"
    }
    set group [lsort -command {apply {{a b} {
      set base_a [regsub {\[[0-9]+\]$} $a ""]
      set base_b [regsub {\[[0-9]+\]$} $b ""]
      if { $base_a ne $base_b } { return [string compare $base_a $base_b] }
      return [expr { [port_bit $a] - [port_bit $b] }]
    }}} $group]
    lappend names {*}$group
  }
  return $names
}

# snap to the layer's track grid, which runs across the edge
proc on_track { layer_name position } {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if { [$layer getDirection] == "VERTICAL" } {
    set origins [$grid getGridX]
  } else {
    set origins [$grid getGridY]
  }
  set target [ord::microns_to_dbu $position]
  set best [lindex $origins 0]
  foreach origin $origins {
    if { abs($origin - $target) < abs($best - $target) } {
      set best $origin
    }
  }
  return [ord::dbu_to_microns $best]
}

set placed 0
foreach segment $::env(PIN_SEGMENTS) {
  lassign $segment edge layers from to patterns centre
  set names [ports_in_order $patterns]

  # the centre port takes the middle slot of an odd count
  if { $centre ne "" } {
    set count [llength $names]
    if { $count % 2 == 1 } {
      lappend names ""
      incr count
    }
    set names [linsert $names [expr { $count / 2 }] $centre]
  }

  if { $edge == "north" || $edge == "south" } {
    set start [expr { $die_x0 + $from * ($die_x1 - $die_x0) }]
    set end [expr { $die_x0 + $to * ($die_x1 - $die_x0) }]
  } else {
    set start [expr { $die_y0 + $from * ($die_y1 - $die_y0) }]
    set end [expr { $die_y0 + $to * ($die_y1 - $die_y0) }]
  }
  set slots [llength $names]
  set step [expr { $slots > 1 ? ($end - $start) / ($slots - 1) : 0 }]

  set index 0
  foreach name $names {
    set position [expr { $start + $index * $step }]
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    incr index
    if { $name eq "" } {
      continue
    }
    set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
    set position [on_track $layer $position]
    switch $edge {
      north { set location [list $position $die_y1]; set size [list $width 0.5] }
      south { set location [list $position $die_y0]; set size [list $width 0.5] }
      west { set location [list $die_x0 $position]; set size [list 0.5 $width] }
      east { set location [list $die_x1 $position]; set size [list 0.5 $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr placed
  }
}

# every signal port must have a place
set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 902 "ports without a pin place: [lrange $missing 0 9]"
}
utl::info FLW 903 "placed $placed pins"
