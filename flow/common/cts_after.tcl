# memories onto the register tree, then timing against the built tree

set block [ord::get_db_block]

# leaves of the tree under a net: {net inversions}, through buffers and
# inverters, for nets that reach register clock pins
proc tree_leaves { root } {
  set leaves {}
  set queue [list [list $root 0]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item net inversions
    set registers 0
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [$inst findITerm SI] != "NULL" } {
        incr registers
      } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master -> kind] } {
        set step [expr { [string match *INV $kind] ? 1 : 0 }]
        foreach output [$inst getITerms] {
          if { [[$output getMTerm] getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
            lappend queue [list [$output getNet] [expr { $inversions + $step }]]
          }
        }
      }
    }
    if { $registers > 0 } {
      lappend leaves [list $net $inversions]
    }
  }
  return $leaves
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
      return [$iterm getInst]
    }
  }
  return ""
}

# each memory, or its clock gate, gets a buffer of its own, a sibling of the
# nearest leaf buffer, so that it is clocked with the registers around it
foreach item $::memory_clocks {
  lassign $item inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm $pin_name]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    lassign $leaf net inversions
    set driver [driver_of $net]
    if { $inversions % 2 != 0 || $driver == "" || [$driver findITerm A] == "NULL" } {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }
  if { $best == "" } {
    $pin connect [$block findNet $net_name]
    continue
  }
  set buffer [odb::dbInst_create $block [$best getMaster] "${inst_name}_clock_buffer"]
  set net [odb::dbNet_create $block "${inst_name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr { int($pin_x) }] [expr { int($pin_y) }]
  $buffer setPlacementStatus PLACED
}
global_connect
utl::info FLW 962 "[llength $::memory_clocks] memory clock pins on the register tree"

# partitions clocked later than the tree left them: one buffer before each
# clock pin named, with the buffer's cell
if { [info exists ::env(PARTITION_CLOCK_DELAY)] } {
  foreach { pin_name cell } $::env(PARTITION_CLOCK_DELAY) {
    set name [string map {/ _} $pin_name]_delay
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] -buffer_name $name -net_name $name
  }
  utl::info FLW 963 "clock delay before [expr { [llength $::env(PARTITION_CLOCK_DELAY)] / 2 }] partition pins"
}

# a level's own edits on the built tree, such as chains ordered by leaf
if { [info exists ::env(TREE_EDITS)] } {
  foreach script $::env(TREE_EDITS) {
    source $script
  }
}

# each spare flop on the nearest leaf of its clock, clocked as the registers
# beside it; from here on repair and recovery must leave it alone
set spare_flops 0
foreach item $::spare_clocks {
  lassign $item inst_name net_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm CLK]
  lassign [$inst getLocation] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    lassign $leaf net inversions
    set driver [driver_of $net]
    if { $inversions % 2 != 0 || $driver == "" } {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect [expr { $best == "" ? [$block findNet $net_name] : $best }]
  $inst setDoNotTouch 1
  incr spare_flops
}
utl::info FLW 999 "$spare_flops spare flops on the nearest leaf of their clock"

# the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# timing, tree and size after repair, estimated parasitics
source [file dirname [info script]]/summary.tcl
set report $::env(REPORTS_DIR)/cts_summary.txt
set channel [open $report w]
puts $channel "summary [summary_line]"
close $channel
clock_report $report
