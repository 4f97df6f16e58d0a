# findings of check_setup -verbose, less the excused ones
#
# Each finding is a warning line with its count, followed by one indented
# line for each object. An unconstrained endpoint or an input without input
# delay is excused only when its name matches one of the given patterns.
# A line of any other form is itself a finding, so a change in the report's
# format stops the stage instead of passing it.
proc setup_findings { report excused_endpoints excused_inputs } {
  set problems {}
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file

  set kind ""
  set expected 0
  set listed 0
  lappend lines "Warning: end of report"
  foreach line $lines {
    if { [regexp {^Warning: (.*)$} $line -> text] } {
      if { $kind != "" && $listed != $expected } {
        lappend problems "check_setup: $expected $kind announced, $listed listed"
      }
      if { $text == "end of report" } {
        break
      }
      if { ![regexp {^There (?:is|are) (\d+) (.+)\.$} $text -> expected kind] } {
        lappend problems "check_setup: unread line '$line'"
        set kind ""
      }
      set listed 0
      continue
    }
    if { [regexp {^  (\S+)$} $line -> name] && $kind != "" } {
      incr listed
      set excuses {}
      if { [regexp {^unconstrained endpoints?$} $kind] } {
        set excuses $excused_endpoints
      } elseif { [regexp {^input ports? missing set_input_delay$} $kind] } {
        set excuses $excused_inputs
      }
      set excused 0
      foreach pattern $excuses {
        if { [string match $pattern $name] } {
          set excused 1
        }
      }
      if { $excused } {
        puts "check: excused, $kind: $name"
      } else {
        lappend problems "check_setup, $kind: $name"
      }
      continue
    }
    if { [string trim $line] != "" } {
      lappend problems "check_setup: unread line '$line'"
    }
  }
  return $problems
}

# on its own: tclsh setup_findings.tcl REPORT ENDPOINTS INPUTS
if { [info exists ::argv0] && [file normalize $::argv0] == [file normalize [info script]] } {
  lassign $::argv report endpoints inputs
  set problems [setup_findings $report $endpoints $inputs]
  foreach problem $problems {
    puts "check: $problem"
  }
  if { [llength $problems] > 0 } {
    puts "FAIL place checks: [llength $problems] findings of check_setup in $report"
    exit 1
  }
  puts "PASS place checks: no finding of check_setup in $report beyond those excused"
}
