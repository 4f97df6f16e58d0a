# stream ingress registers clocked earlier
#
# The stream inputs have -min 0 against the register nearest the mean clock
# arrival. Their hold is read from that register's early arrival to the
# ingress register's late one with no common path taken back, so the derates
# on the whole tree (about 10 % of 230 ps at FF) fall on paths of one input
# buffer, and the inputs took about two hold buffers each. The ingress
# registers therefore get leaves of their own, INGRESS_CLOCK_LEVELS buffers
# higher in the tree: the registers under the same net that many buffers
# above their leaf are cut into groups of at most INGRESS_LEAF_SIZE along x,
# and each group gets a copy of its leaf buffer on that net. Only buffers are
# skipped, never an inverter, so the clock keeps its sense.

set block [ord::get_db_block]

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_clock_buffer { inst } {
  return [expr { $inst != "" && [regexp {^BUF} [[$inst getMaster] getName]] && [$inst findITerm A] != "NULL" }]
}

# A register whose output reaches a partition pin through inverters and
# buffers moves only if every such pin is a data link (INGRESS_LINK_PINS).
# The data links' hold budget is 10 ps, that of dl_kind and dl_valid 25 ps,
# which an earlier launch of those two broke.
proc launches_only_data { inst } {
  set nets [list [[$inst findITerm QN] getNet]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set sink [$iterm getInst]
      if { [[$sink getMaster] isBlock] } {
        if { ![string match $::env(INGRESS_LINK_PINS) [[$iterm getMTerm] getName]] } {
          return 0
        }
      } elseif { [regexp {^(BUF|INV|HB)} [[$sink getMaster] getName]] } {
        lappend nets [[$sink findITerm Y] getNet]
      }
    }
  }
  return 1
}

estimate_parasitics -placement

# Ingress registers take a stream input through at most INGRESS_DEPTH gates
# besides buffers and inverters. Deeper ones are control registers, several
# of which launch to or capture from the slices under hold budgets that an
# earlier clock would break.
set ingress [dict create]
foreach port [get_ports $::env(INGRESS_PORTS)] {
  if { [get_property $port direction] != "input" } {
    continue
  }
  foreach path_end [find_timing_paths -from $port -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if { [$pin is_top_level_port] } {
      continue
    }
    set gates {}
    foreach point [get_property $path_end points] {
      set point_pin [get_property $point pin]
      if { [$point_pin is_top_level_port] } {
        continue
      }
      set cell [get_cells -of_objects $point_pin]
      if { ![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]] } {
        lappend gates [get_full_name $cell]
      }
    }
    if { [llength [lsort -unique $gates]] > $::env(INGRESS_DEPTH) + 1 } {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if { $inst != "NULL" && [$inst findITerm CLK] != "NULL" && [launches_only_data $inst] } {
      dict set ingress [$inst getName] $inst
    }
  }
}

# Sign-off holds every port register's clock within 5% of the period of the
# mean arrival. An ingress register therefore climbs at most
# INGRESS_CLOCK_LEVELS buffers, and only as far as its clock, less the delay
# that the skipped buffers took, stays INGRESS_SKEW_LIMIT ps or less ahead of
# the mean late arrival of the registers at the slow corner.
proc late_arrival { iterm } {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" } {
    return ""
  }
  return $arrival
}

set arrivals {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [get_property $cell is_macro] || [get_property $cell is_memory] } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival ne "" && $arrival ne "INF" && $arrival ne "-INF" } {
    lappend arrivals $arrival
  }
}
set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
set earliest [expr { $mean - $::env(INGRESS_SKEW_LIMIT) }]

set groups [dict create]
set kept 0
set short 0
foreach inst [dict values $ingress] {
  set leaf_buffer [net_driver [[$inst findITerm CLK] getNet]]
  if { ![is_clock_buffer $leaf_buffer] } {
    incr kept
    continue
  }
  set arrival [late_arrival [$inst findITerm CLK]]
  set leaf_input [late_arrival [$leaf_buffer findITerm A]]
  set upper [[$leaf_buffer findITerm A] getNet]
  set chosen ""
  set levels 0
  while { $levels < $::env(INGRESS_CLOCK_LEVELS) } {
    set parent [net_driver $upper]
    if { ![is_clock_buffer $parent] } {
      break
    }
    set parent_input [late_arrival [$parent findITerm A]]
    if { $arrival eq "" || $leaf_input eq "" || $parent_input eq "" \
           || $arrival - ($leaf_input - $parent_input) < $earliest } {
      break
    }
    set upper [[$parent findITerm A] getNet]
    set chosen $upper
    incr levels
  }
  if { $chosen == "" } {
    incr kept
    continue
  }
  if { $levels < $::env(INGRESS_CLOCK_LEVELS) } {
    incr short
  }
  lassign [$inst getLocation] x y
  dict lappend groups [$chosen getName] [list $x $inst $leaf_buffer]
}

set leaves 0
set moved 0
dict for {upper_name members} $groups {
  set upper_net [$block findNet $upper_name]
  set members [lsort -integer -index 0 $members]
  set count [expr { ([llength $members] + $::env(INGRESS_LEAF_SIZE) - 1) / $::env(INGRESS_LEAF_SIZE) }]
  for { set group 0 } { $group < $count } { incr group } {
    set first [expr { $group * [llength $members] / $count }]
    set last [expr { ($group + 1) * [llength $members] / $count - 1 }]
    set part [lrange $members $first $last]
    set leaf_buffer [lindex $part 0 2]
    set copy [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_ingress_${leaves}_clk"]
    set net [odb::dbNet_create $block "clknet_ingress_${leaves}_clk"]
    $net setSigType CLOCK
    [$copy findITerm A] connect $upper_net
    [$copy findITerm Y] connect $net
    set x 0
    set y 0
    foreach member $part {
      set inst [lindex $member 1]
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
      lassign [$inst getLocation] ix iy
      incr x $ix
      incr y $iy
    }
    $copy setLocation [expr { $x / [llength $part] }] [expr { $y / [llength $part] }]
    $copy setPlacementStatus PLACED
    incr leaves
    incr moved [llength $part]
  }
}
set report [open $::env(REPORTS_DIR)/ingress_clock.txt w]
foreach name [lsort [dict keys $ingress]] {
  puts $report "$name [[[[$block findInst $name] findITerm CLK] getNet] getName]"
}
close $report
global_connect
utl::info FLW 986 "[dict size $ingress] ingress registers: $moved on $leaves leaves of their own ($short of them fewer than $::env(INGRESS_CLOCK_LEVELS) buffers up), $kept left"
