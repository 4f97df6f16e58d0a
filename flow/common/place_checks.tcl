# checks after global placement and the scan stitch
#
# With PLACE_CHECKS at fatal, the stage fails on an unconstrained endpoint or any other gap that
# check_setup finds, a memory or partition outside the core, overlapping
# another or in a barred orientation, and a supply pin off its supply net.
# Constraints that match nothing are caught in the log of the step that reads
# them first (1_synth).

set block [ord::get_db_block]
set problems {}

# constraints
set setup_report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose > $setup_report
source [file join [file dirname [info script]] setup_findings.tcl]
lappend problems {*}[setup_findings $setup_report \
  [expr { [info exists ::env(PLACE_EXCUSED_ENDPOINTS)] ? $::env(PLACE_EXCUSED_ENDPOINTS) : {} }] \
  [expr { [info exists ::env(PLACE_EXCUSED_INPUTS)] ? $::env(PLACE_EXCUSED_INPUTS) : {} }]]

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend problems "$name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$inst getOrient] ni {R0 MY} } {
    lappend problems "$name is placed [$inst getOrient]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "$name lies outside the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if { [$other getName] <= $name } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
           && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}

# supplies: each supply pin on a net of its kind, each supply net with a grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { $kind ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $kind } {
      if { $unconnected < 10 } {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr unconnected
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [llength [$net getSWires]] == 0 || [llength [$net getBTerms]] == 0 } {
      lappend problems "supply net [$net getName] has no grid or no pin"
    }
  }
}

foreach problem $problems {
  puts "check: $problem"
}
if { [llength $problems] > 0 } {
  if { $::env(PLACE_CHECKS) == "fatal" } {
    utl::error FLW 931 "[llength $problems] problems after global placement"
  }
  utl::warn FLW 933 "[llength $problems] problems after global placement"
}
utl::info FLW 932 "constraints, [llength $macros] macros and supplies checked"
