# scan chains as built: one line a chain, from scan_in[k] to scan_out[k]
#
# Each line holds the chain, its length, the inversions between scan_in and
# scan_out, and the registers in shift order. Every scan register passes its
# QN on, and each inverter on the way counts once more. A partition's chain
# is taken from its own report (SCAN_PARTITION_REPORTS), its registers named
# INSTANCE/REGISTER.

set block [ord::get_db_block]

set partition_chains [dict create]
if { [info exists ::env(SCAN_PARTITION_REPORTS)] } {
  foreach {master file} $::env(SCAN_PARTITION_REPORTS) {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      set words [regexp -all -inline {\S+} $line]
      if { [string match #* $line] || [llength $words] < 3 } {
        continue
      }
      dict set partition_chains $master [lindex $words 0] [lrange $words 1 end]
    }
    close $channel
  }
}

proc is_scan_register { inst } {
  return [expr { [$inst findITerm SI] != "NULL" && [$inst findITerm QN] != "NULL" }]
}

# the next stops of the chain behind a net, through buffers and inverters:
# {kind object inversions}
proc next_stops { net inversions depth } {
  set stops {}
  if { $depth > 64 } {
    return $stops
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
      lappend stops [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if { [$master isBlock] } {
      if { [string match scan_in* $pin] } {
        lappend stops [list partition $iterm $inversions]
      }
    } elseif { [is_scan_register $inst] } {
      if { $pin == "SI" } {
        lappend stops [list register $inst $inversions]
      }
    } elseif { [regexp {^(BUF|HB|INV)} [$master getName] -> kind] } {
      set step [expr { $kind == "INV" ? 1 : 0 }]
      foreach output [$inst getITerms] {
        if { [[$output getMTerm] getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
          lappend stops {*}[next_stops [$output getNet] [expr { $inversions + $step }] [expr { $depth + 1 }]]
        }
      }
    }
  }
  return $stops
}

set lines {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] } {
    continue
  }
  set net [$bterm getNet]
  set registers {}
  set inversions 0
  set ended 0
  while { $net != "NULL" } {
    set stops [next_stops $net 0 0]
    if { [llength $stops] != 1 } {
      utl::error FLW 951 "chain $chain: [llength $stops] ways on from net [$net getName]"
    }
    lassign [lindex $stops 0] kind object step
    incr inversions $step
    switch $kind {
      port {
        if { [$object getName] != "scan_out\[$chain\]" } {
          utl::error FLW 952 "chain $chain ends at [$object getName]"
        }
        set ended 1
        break
      }
      register {
        lappend registers [string map {\\ {}} [$object getName]]
        incr inversions
        set net [[$object findITerm QN] getNet]
      }
      partition {
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        if { ![dict exists $partition_chains $master $chain] } {
          utl::error FLW 953 "no chain $chain reported for $master"
        }
        lassign [dict get $partition_chains $master $chain] length partition_inversions
        foreach register [lrange [dict get $partition_chains $master $chain] 2 end] {
          lappend registers "[$inst getName]/$register"
        }
        incr inversions $partition_inversions
        set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      }
    }
  }
  if { !$ended } {
    utl::error FLW 954 "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lines [list $chain [llength $registers] $inversions {*}$registers]
}

set channel [open $::env(SCAN_REPORT) w]
puts $channel "# chain length inversions registers (in shift order, from scan_in)"
foreach line [lsort -integer -index 0 $lines] {
  puts $channel [join $line " "]
}
close $channel
utl::info FLW 955 "[llength $lines] scan chains written to $::env(SCAN_REPORT)"
