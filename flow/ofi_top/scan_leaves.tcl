# scan chains by clock leaf, after the tree
#
# The chains were stitched by location before the tree existed, so
# neighbouring registers often hang on different leaves, and every such
# link pays the skew between the two leaves in hold buffers. Each chain's top
# segment is ordered again here with the same registers: one leaf after the
# other, in the order of a walk down the tree that takes the later branch
# first, so that consecutive leaves share as much of the tree as they can and
# a link between two leaves launches from the later one. Each leaf's
# registers follow by nearest neighbour. The partition segments, the port
# buffers and the segment's entry stay as they are, and the segment still
# ends on no synchroniser's first stage.

set block [ord::get_db_block]

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_scan_register { inst } {
  return [expr { [$inst findITerm SI] != "NULL" && [$inst findITerm QN] != "NULL" }]
}

proc is_repeater { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]] }]
}

# the SI pins, partition scan inputs and scan_out port behind a net, through
# buffers: {kind object via}, where via is the pin or port on the net itself
proc scan_stops { net } {
  set stops {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      lappend stops [list port $bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { [[$inst getMaster] isBlock] } {
      if { [string match scan_in* $pin] } {
        lappend stops [list partition $iterm $iterm]
      }
    } elseif { [is_scan_register $inst] } {
      if { $pin == "SI" } {
        lappend stops [list register $iterm $iterm]
      }
    } elseif { [is_repeater $inst] } {
      set output [$inst findITerm Y]
      if { [$output getNet] != "NULL" } {
        foreach stop [scan_stops [$output getNet]] {
          lappend stops [list {*}[lrange $stop 0 1] $iterm]
        }
      }
    }
  }
  return $stops
}

# the top segment of a chain: the net on its first SI, its registers, and the
# pin on the last register's QN net that leads to the scan_out port
proc top_segment { chain } {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set entry ""
  set registers {}
  for { set step 0 } { $step < 100000 } { incr step } {
    set stops [scan_stops $net]
    if { [llength $stops] != 1 } {
      utl::error FLW 981 "chain $chain: [llength $stops] ways on from [$net getName]"
    }
    lassign [lindex $stops 0] kind object via
    switch $kind {
      port {
        if { [llength $registers] == 0 || [string equal $via $object] } {
          utl::error FLW 982 "chain $chain has no top segment ending on a port buffer"
        }
        # The chain is taken up again at the port buffer itself: a repeater
        # between it and the last register can also drive that register's
        # functional loads, which must stay on their register.
        set exit $via
        foreach iterm [[$object getNet] getITerms] {
          if { [$iterm isOutputSignal] && [is_repeater [$iterm getInst]] } {
            set exit [[$iterm getInst] findITerm A]
          }
        }
        return [list $entry $registers $exit]
      }
      partition {
        set net [[[$object getInst] findITerm "scan_out\[$chain\]"] getNet]
        set entry ""
        set registers {}
      }
      register {
        if { $entry == "" } {
          set entry [$object getNet]
        }
        set inst [$object getInst]
        lappend registers $inst
        set net [[$inst findITerm QN] getNet]
      }
    }
  }
  utl::error FLW 982 "chain $chain does not end"
}

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# nearest neighbour from a point
proc walk { insts x y } {
  set order {}
  set left $insts
  while { [llength $left] > 0 } {
    set best 0
    set best_distance ""
    set index 0
    foreach inst $left {
      lassign [centre_of $inst] ix iy
      set distance [expr { abs($ix - $x) + abs($iy - $y) }]
      if { $best_distance == "" || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    lappend order $inst
    set left [lreplace $left $best $best]
    lassign [centre_of $inst] x y
  }
  return $order
}

# leaves in the order of a walk down the tree, later branch first
proc walk_tree { net order_name } {
  upvar $order_name order
  set registers 0
  set branches {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [$inst findITerm CLK] != "NULL" && [$inst findITerm SI] != "NULL" } {
      incr registers
      continue
    }
    set output ""
    foreach other [$inst getITerms] {
      if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
        set output $other
      }
    }
    if { $output == "" || [[$inst getMaster] isBlock] } {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
    lappend branches [list [get_property $pin arrival_max_rise] [$output getNet]]
  }
  if { $registers > 0 } {
    lappend order [$net getName]
  }
  foreach branch [lsort -real -decreasing -index 0 $branches] {
    walk_tree [lindex $branch 1] order
  }
}

estimate_parasitics -placement

set tree_order {}
foreach clock [dict keys $::env(SCAN_CLOCK_CHAINS)] {
  set bterm [$block findBTerm $clock]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    utl::error FLW 987 "no clock port $clock"
  }
  walk_tree [$bterm getNet] tree_order
}
set leaf_rank [dict create]
set index 0
foreach leaf $tree_order {
  if { ![dict exists $leaf_rank $leaf] } {
    dict set leaf_rank $leaf $index
    incr index
  }
}

set chains {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] } {
    lappend chains $chain
  }
}

set links_before 0
set links_after 0
set report [open $::env(REPORTS_DIR)/scan_leaves.txt w]
foreach chain [lsort -integer $chains] {
  lassign [top_segment $chain] entry registers exit

  # leaves, ranked by the walk down the tree
  set leaves [dict create]
  set previous ""
  foreach inst $registers {
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend leaves [$leaf getName] $inst
    if { $previous != "" && $previous != $leaf } {
      incr links_before
    }
    set previous $leaf
  }
  set keyed {}
  dict for {leaf insts} $leaves {
    if { ![dict exists $leaf_rank $leaf] } {
      utl::error FLW 985 "chain $chain: leaf $leaf is not on a clock tree"
    }
    lappend keyed [list [dict get $leaf_rank $leaf] $leaf]
  }

  # leaves in tree order, each walked from where the last one ended; the
  # last is walked back from the port buffer, so that the segment ends beside
  # it and its output path stays short
  set driver [scan_driver $entry]
  lassign [centre_of [expr { $driver == "" ? [lindex $registers 0] : $driver }]] x y
  set order {}
  set keyed [lsort -integer -index 0 $keyed]
  foreach item [lrange $keyed 0 end-1] {
    set walked [walk [dict get $leaves [lindex $item 1]] $x $y]
    lappend order {*}$walked
    lassign [centre_of [lindex $walked end]] x y
  }
  lassign [centre_of [$exit getInst]] x y
  lappend order {*}[lreverse [walk [dict get $leaves [lindex $keyed end 1]] $x $y]]

  # no end on a synchroniser's first stage: the last register that is none
  # moves to the end, which keeps it next to its own leaf where it can
  for { set index [expr { [llength $order] - 1 }] } { $index >= 0 } { incr index -1 } {
    if { ![string match $::env(SCAN_NO_END) [[lindex $order $index] getName]] } {
      break
    }
  }
  if { $index < 0 } {
    utl::error FLW 983 "chain $chain: no register but a synchroniser's first stage to end on"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  # stitch again: SI onto the previous register's QN net
  set net $entry
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  # the port buffer is dont_touch, which odb also holds against a new net
  set exit_inst [$exit getInst]
  set held [$exit_inst isDoNotTouch]
  $exit_inst setDoNotTouch 0
  $exit disconnect
  $exit connect $net
  $exit_inst setDoNotTouch $held

  set previous ""
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    if { $previous != "" && $previous != $leaf } {
      incr links_after
    }
    set previous $leaf
  }
  puts $report "chain $chain [llength $order] registers on [dict size $leaves] leaves, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# buffers that served only the old links
set removed 0
set idle 1
while { $idle } {
  set idle 0
  foreach inst [$block getInsts] {
    if { ![is_repeater $inst] || [$inst isDoNotTouch] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net == "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0) } {
      odb::dbInst_destroy $inst
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
      incr removed
      set idle 1
    }
  }
}
puts $report "links between leaves: $links_before before, $links_after after; $removed idle buffers removed"
close $report
utl::info FLW 984 "scan chains ordered by clock leaf: $links_before links between leaves before, $links_after after"
