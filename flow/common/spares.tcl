# spare cell clusters, after detailed placement
#
# The level's plan (SPARE_PLAN, written by scripts/spare_plan.py) gives the
# cells of a cluster, the regions with their patterns and spacing, and the
# least count of spares. Each region's registers are covered by clusters so
# that every register lies within the spacing of a cluster, taking the
# farthest register each time. Clusters keep clear of macros, partitions and
# the channels between them. Every input is tied by the cluster's own tie
# cells, so that a metal change cuts one connection, and a high tie is left
# open for a change that needs a constant one. Spare flops are clocked
# by the region's clock port and join the clock tree; they take their
# dont_touch after the tree is built, since the tree builder must reconnect
# their clock pins.

# hooks are sourced inside a proc, and the procs below share these
global spare_core spare_blocked spare_clearance spare_slack spare_points spare_centres \
  spare_distances spare_dropped spare_sets spare_regions spare_reach spare_least
source $::env(SPARE_PLAN)
set block [ord::get_db_block]
set db [ord::get_db]
set spare_clearance [ord::microns_to_dbu $spare_clearance]
# cluster extent and legalization, taken off each region's spacing
set spare_slack [ord::microns_to_dbu 2]

proc spare_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 995 "spare cells: no master $name"
  }
  return $master
}

# core, less the blocks and their clearance
set spare_core [$block getCoreArea]
set spare_blocked {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend spare_blocked [list [expr { [$box xMin] - $spare_clearance }] [expr { [$box yMin] - $spare_clearance }] \
      [expr { [$box xMax] + $spare_clearance }] [expr { [$box yMax] + $spare_clearance }]]
  }
}

proc spare_allowed { x y } {
  set edge [ord::microns_to_dbu 2]
  if { $x < [$::spare_core xMin] + $edge || $x > [$::spare_core xMax] - $edge || $y < [$::spare_core yMin] + $edge || $y > [$::spare_core yMax] - $edge } {
    return 0
  }
  foreach box $::spare_blocked {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 0
    }
  }
  return 1
}

# registers of each region, the first matching region taking each
foreach region $spare_regions {
  set spare_points([lindex $region 0]) {}
  set spare_dropped([lindex $region 0]) 0
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(SDF|DFF)} $master] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set point [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  foreach region $spare_regions {
    if { [string match [lindex $region 1] $name] } {
      lappend spare_points([lindex $region 0]) $point
      break
    }
  }
}

# the point itself, or the nearest of the points just outside each blocked
# box that holds it and the region's registers
proc spare_site { region x y } {
  if { [spare_allowed $x $y] } {
    return [list $x $y]
  }
  set edge [ord::microns_to_dbu 2]
  set candidates $::spare_points($region)
  foreach box $::spare_blocked {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      lappend candidates [list [expr { $x0 - 1 }] $y] [list [expr { $x1 + 1 }] $y] [list $x [expr { $y0 - 1 }]] [list $x [expr { $y1 + 1 }]]
    }
  }
  set best {}
  set best_distance 0
  foreach point $candidates {
    lassign $point px py
    if { ![spare_allowed $px $py] } {
      continue
    }
    set distance [expr { abs($px - $x) + abs($py - $y) }]
    if { $best == {} || $distance < $best_distance } {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# distance of each register to its nearest cluster, farthest first
proc spare_farthest { region } {
  set far -1
  set far_index -1
  set index 0
  foreach distance $::spare_distances($region) {
    if { $distance > $far } {
      set far $distance
      set far_index $index
    }
    incr index
  }
  return [list $far $far_index]
}

proc spare_add { region site } {
  lassign $site sx sy
  lappend ::spare_centres($region) $site
  set updated {}
  foreach point $::spare_points($region) distance $::spare_distances($region) {
    lassign $point px py
    lappend updated [expr { min($distance, abs($px - $sx) + abs($py - $sy)) }]
  }
  set ::spare_distances($region) $updated
}

# one step of the cover: a cluster at the farthest register, or at the
# allowed register nearest it; a register that no allowed site brings within
# the reach (one in a channel, say) is dropped from the cover and left to the
# report
proc spare_step { region { reach 1e12 } } {
  lassign [spare_farthest $region] far index
  lassign [lindex $::spare_points($region) $index] x y
  set site [spare_site $region $x $y]
  set reached 1e12
  if { $site != {} } {
    lassign $site sx sy
    set reached [expr { abs($x - $sx) + abs($y - $sy) }]
  }
  if { $reached >= $far || $reached > $reach } {
    incr ::spare_dropped($region)
    utl::warn FLW 996 "spare cells: register at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um of region $region has no allowed site within [ord::dbu_to_microns [expr { min($far, $reach) }]] um"
    set ::spare_points($region) [lreplace $::spare_points($region) $index $index]
    set ::spare_distances($region) [lreplace $::spare_distances($region) $index $index]
    return
  }
  spare_add $region $site
}

# farthest register of a region from a list of sites
proc spare_far { region centres } {
  set far 0
  foreach point $::spare_points($region) {
    lassign $point px py
    set nearest -1
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr { abs($px - $cx) + abs($py - $cy) }]
      if { $nearest < 0 || $distance < $nearest } {
        set nearest $distance
      }
    }
    set far [expr { max($far, $nearest) }]
  }
  return $far
}

# The farthest-register cover is loose: move each cluster to the middle of
# the registers nearest it (the middle of their span in x+y and x-y, which
# minimizes the farthest distance), then drop clusters that the others make
# needless, for as long as every register stays within the spacing.
proc spare_refine { region reach } {
  set centres $::spare_centres($region)
  for { set round 0 } { $round < 6 } { incr round } {
    set groups [lrepeat [llength $centres] {}]
    foreach point $::spare_points($region) {
      lassign $point px py
      set best 0
      set best_distance -1
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr { abs($px - $cx) + abs($py - $cy) }]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set moved {}
    foreach group $groups centre $centres {
      if { $group == {} } {
        continue
      }
      set sums {}
      set differences {}
      foreach point $group {
        lassign $point px py
        lappend sums [expr { $px + $py }]
        lappend differences [expr { $px - $py }]
      }
      set sums [lsort -integer $sums]
      set differences [lsort -integer $differences]
      set sum [expr { ([lindex $sums 0] + [lindex $sums end]) / 2 }]
      set difference [expr { ([lindex $differences 0] + [lindex $differences end]) / 2 }]
      set site [spare_site $region [expr { ($sum + $difference) / 2 }] [expr { ($sum - $difference) / 2 }]]
      lappend moved [expr { $site == {} ? $centre : $site }]
    }
    if { [spare_far $region $moved] > $reach } {
      break
    }
    set centres $moved
    set index 0
    while { $index < [llength $centres] && [llength $centres] > 1 } {
      set fewer [lreplace $centres $index $index]
      if { [spare_far $region $fewer] <= $reach } {
        set centres $fewer
      } else {
        incr index
      }
    }
  }
  set ::spare_centres($region) {}
  set ::spare_distances($region) [lrepeat [llength $::spare_points($region)] 1e12]
  foreach centre $centres {
    spare_add $region $centre
  }
}

# cover each region within its spacing
foreach region $spare_regions {
  lassign $region name pattern spacing sets clock
  set spare_centres($name) {}
  set spare_distances($name) {}
  foreach point $spare_points($name) {
    lappend spare_distances($name) 1e12
  }
  if { $spare_points($name) == {} } {
    continue
  }
  set reach [expr { [ord::microns_to_dbu $spacing] - $spare_slack }]
  while { [lindex [spare_farthest $name] 0] > $reach } {
    spare_step $name $reach
  }
  spare_refine $name $reach
}

proc spare_cells_of { region } {
  set count 0
  foreach set_name [lindex $region 3] {
    foreach entry $::spare_sets($set_name) {
      lassign $entry kind master number
      if { $set_name == "base" } {
        incr count [expr { $number * [llength $::spare_centres([lindex $region 0])] }]
      } else {
        incr count $number
      }
    }
  }
  return $count
}

# more clusters at the farthest registers until the least count is met
proc spare_total { } {
  set total 0
  foreach region $::spare_regions {
    incr total [spare_cells_of $region]
  }
  return $total
}
while { [spare_total] < $spare_least } {
  set worst {}
  set worst_far -1
  foreach region $spare_regions {
    set far [lindex [spare_farthest [lindex $region 0]] 0]
    if { $far > $worst_far } {
      set worst [lindex $region 0]
      set worst_far $far
    }
  }
  if { $worst_far <= 0 } {
    utl::error FLW 997 "spare cells: no register left to place a cluster at, [spare_total] of $spare_least spares"
  }
  spare_step $worst
}

# tie net of a cluster
proc spare_tie { prefix index } {
  set tie [odb::dbInst_create [ord::get_db_block] [spare_master TIELOx1_ASAP7_75t_R] "${prefix}_tielo_$index"]
  set net [odb::dbNet_create [ord::get_db_block] "${prefix}_low_$index"]
  [$tie findITerm L] connect $net
  $tie setDoNotTouch 1
  return [list $tie $net]
}

# the cells of a cluster in rows of about 4 um around its site
proc spare_place { cells x y } {
  set row [ord::microns_to_dbu 0.27]
  set width [ord::microns_to_dbu 4]
  set cx [expr { $x - $width / 2 }]
  set cy $y
  set used 0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if { $used > 0 && $used + $cell_width > $width } {
      set used 0
      set cy [expr { $cy + $row }]
    }
    $inst setLocation [expr { $cx + $used }] $cy
    $inst setPlacementStatus PLACED
    incr used $cell_width
  }
}

set report [open $::env(REPORTS_DIR)/spares.txt w]
set cluster 0
foreach region $spare_regions {
  lassign $region name pattern spacing sets clock
  set clock_net [[$block findBTerm $clock] getNet]
  set centre_count [llength $spare_centres($name)]
  set region_cells {}
  for { set index 0 } { $index < $centre_count } { incr index } {
    lappend region_cells {}
  }
  # each cluster takes a base set, and a set for the region is dealt out in turn
  foreach set_name $sets {
    set turn 0
    foreach entry $spare_sets($set_name) {
      lassign $entry kind master number
      for { set copy 0 } { $copy < ($set_name == "base" ? $number * $centre_count : $number) } { incr copy } {
        set index [expr { $set_name == "base" ? $copy % $centre_count : $turn % $centre_count }]
        lset region_cells $index [concat [lindex $region_cells $index] [list [list $kind $master]]]
        incr turn
      }
    }
  }
  foreach site $spare_centres($name) cells $region_cells {
    set prefix [format "spare_%s_c%02d" $name $cluster]
    lassign [spare_tie $prefix 0] logic_tie logic_low
    lassign [spare_tie $prefix 1] flop_tie flop_low
    # a high tie for a change that needs a constant one, its output left open
    set high_tie [odb::dbInst_create $block [spare_master TIEHIx1_ASAP7_75t_R] "${prefix}_tiehi_0"]
    $high_tie setDoNotTouch 1
    set placed [list $logic_tie $flop_tie $high_tie]
    set numbers [dict create]
    foreach cell $cells {
      lassign $cell kind master
      dict incr numbers $kind
      set inst [odb::dbInst_create $block [spare_master $master] "${prefix}_${kind}_[dict get $numbers $kind]"]
      foreach mterm [[$inst getMaster] getMTerms] {
        if { [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] != "INPUT" } {
          continue
        }
        set pin [$mterm getName]
        set iterm [$inst findITerm $pin]
        if { $kind == "flop" && $pin == "CLK" } {
          $iterm connect $clock_net
        } elseif { $kind == "flop" || $kind == "gate" } {
          $iterm connect $flop_low
        } else {
          $iterm connect $logic_low
        }
      }
      if { $kind != "flop" } {
        $inst setDoNotTouch 1
      }
      lappend placed $inst
    }
    $logic_low setDoNotTouch 1
    $flop_low setDoNotTouch 1
    lassign $site x y
    spare_place $placed $x $y
    puts $report "cluster $prefix [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $placed] cells"
    incr cluster
  }
}
global_connect

foreach region $spare_regions {
  set name [lindex $region 0]
  lassign [spare_farthest $name] far
  puts $report "region $name registers [llength $spare_points($name)] clusters [llength $spare_centres($name)] farthest [ord::dbu_to_microns [expr { max(0, $far) }]] um, $spare_dropped($name) out of reach of any allowed site"
}
puts $report "summary clusters $cluster spares [spare_total] least $spare_least"
close $report
utl::info FLW 998 "spare cells: $cluster clusters, [spare_total] spares"
