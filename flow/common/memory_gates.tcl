# memory clock gates beside their memories' clock pins
#
# Each memory is clocked through a gate of its own, and only the gate's
# output reaches the memory. The gate is put in the row nearest the memory's
# clock pin, so that the gated clock net stays a stub; the next detailed
# placement legalizes it. A gate already within MEMORY_GATE_REACH um of its
# pin is left where it stands.

# the clock gate that drives a memory's clock pin, or NULL
proc memory_gate { memory } {
  set net [[$memory findITerm $::env(MEMORY_CLOCK_PIN)] getNet]
  if { $net == "NULL" } {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] != "OUTPUT" } {
      continue
    }
    set driver [$iterm getInst]
    if { [$driver findITerm $::env(MEMORY_GATE_CLOCK_PIN)] != "NULL" \
           && [$driver findITerm $::env(MEMORY_GATE_ENABLE_PIN)] != "NULL" } {
      return $driver
    }
  }
  return NULL
}

proc memory_gates { } {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ni $::env(MEMORY_MASTERS) } {
      continue
    }
    set gate [memory_gate $inst]
    if { $gate != "NULL" } {
      lappend pairs [list $inst $gate]
    }
  }
  return $pairs
}

# lower left corner and orientation for the gate in the row nearest the
# clock pin; rows stop at each memory's halo, so this is just outside it on
# the pin's side
proc memory_gate_spot { memory gate } {
  lassign [[$memory findITerm $::env(MEMORY_CLOCK_PIN)] getAvgXY] found pin_x pin_y
  set width [[$gate getMaster] getWidth]
  set best {}
  set best_distance 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box dx] < $width } {
      continue
    }
    set x [expr { max([$box xMin], min(int($pin_x) - $width / 2, [$box xMax] - $width)) }]
    set site [[$row getSite] getWidth]
    set x [expr { [$box xMin] + (($x - [$box xMin]) / $site) * $site }]
    set y [$box yMin]
    set distance [expr { abs($x + $width / 2 - $pin_x) + abs($y + [$box dy] / 2 - $pin_y) }]
    if { $best == {} || $distance < $best_distance } {
      set best [list $x $y [$row getOrient]]
      set best_distance $distance
    }
  }
  return $best
}

proc memory_gate_distance { memory gate } {
  lassign [[$memory findITerm $::env(MEMORY_CLOCK_PIN)] getAvgXY] found pin_x pin_y
  lassign [[$gate findITerm $::env(MEMORY_GATE_CLOCK_PIN)] getAvgXY] found gate_x gate_y
  return [ord::dbu_to_microns [expr { int(abs($pin_x - $gate_x) + abs($pin_y - $gate_y)) }]]
}

set moved 0
set pairs [memory_gates]
foreach pair $pairs {
  lassign $pair memory gate
  if { [memory_gate_distance $memory $gate] <= $::env(MEMORY_GATE_REACH) } {
    continue
  }
  lassign [memory_gate_spot $memory $gate] x y orient
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr moved
}
utl::info FLW 964 "$moved of [llength $pairs] memory clock gates put beside their memories"
