# scan chains by location, after the first global placement
#
# SCAN_CLOCK_CHAINS pairs each clock port with the chains that its registers
# fill, so that no chain mixes clocks. The registers of a clock are cut into
# bands across the core, one band a chain, and each band is walked down its
# west half and up its east half. At the top, SCAN_PARTITIONS lists the
# partitions that chains 0 to 7 pass through before their top segment, each
# partition's scan_out[k] feeding the next one's scan_in[k].

set block [ord::get_db_block]

# the port or pin that a clock net comes from, through gates and buffers
proc clock_source { net } {
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input == "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# down the west half of a band and up its east half, in serpentine rows
proc band_order { flops } {
  set flops [lsort -integer -index 1 $flops]
  set half [expr { [llength $flops] / 2 }]
  set row [ord::microns_to_dbu 1.08]
  set order {}
  foreach part [list [lrange $flops 0 [expr { $half - 1 }]] [lrange $flops $half end]] direction {-1 1} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set bucket [expr { $direction * ($y / $row) }]
      set along [expr { ($bucket % 2 == 0) ? $x : -$x }]
      lappend keyed [list $bucket $along $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# no chain segment may end on a synchroniser's first stage: the last register
# that is none moves to the end
proc keep_off_end { order } {
  for { set index [expr { [llength $order] - 1 }] } { $index >= 0 } { incr index -1 } {
    set inst [lindex $order $index]
    if { ![string match $::env(SCAN_NO_END) [$inst getName]] } {
      return [concat [lreplace $order $index $index] [list $inst]]
    }
  }
  utl::error FLW 944 "no register but a synchroniser's first stage to end a chain on"
}

proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

# a buffer at a port, placed at its pin inside the core; detailed placement legalises it
proc port_buffer { port input output } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign $::env(SCAN_PORT_BUFFER) buffer_name buffer_in buffer_out
  set buffer_master [[ord::get_db] findMaster $buffer_name]
  set inst [odb::dbInst_create $block $buffer_master "scan_buffer_[regsub -all {\W} $port _]"]
  [$inst findITerm $buffer_in] connect $input
  [$inst findITerm $buffer_out] connect $output
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # sign-off wants a buffer at every port that switches, and setup repair
  # after the tree took three of the stitch's scan input buffers out
  $inst setDoNotTouch 1
}

proc port_net { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 941 "no port $port"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

# tie cells that held a scan output low
proc drop_tie { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] == "OUTPUT" && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      $iterm disconnect
    }
  }
}

# registers by clock
set flops_of [dict create]
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] == "NULL" || [$inst findITerm SE] == "NULL" } {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if { $clock == "" } {
    utl::error FLW 942 "no clock port found for [$inst getName]"
  }
  lassign [centre $inst] x y
  dict lappend flops_of $clock [list $inst $x $y]
}

set partitions [expr { [info exists ::env(SCAN_PARTITIONS)] ? $::env(SCAN_PARTITIONS) : {} }]
set report [open $::env(REPORTS_DIR)/scan_stitch.txt w]
dict for {clock chains} $::env(SCAN_CLOCK_CHAINS) {
  if { ![dict exists $flops_of $clock] } {
    utl::error FLW 943 "no registers on $clock"
  }
  set flops [lsort -integer -index 1 [dict get $flops_of $clock]]
  dict unset flops_of $clock
  set count [llength $chains]
  set total [llength $flops]

  set band 0
  foreach chain $chains {
    set first [expr { $band * $total / $count }]
    set last [expr { ($band + 1) * $total / $count - 1 }]
    set order [keep_off_end [band_order [lrange $flops $first $last]]]

    set scan_in [port_net "scan_in\[$chain\]"]
    drop_tie $scan_in
    set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    port_buffer "scan_in\[$chain\]" $scan_in $net

    # through the partitions first, as the RTL connects them, then the top's
    # own segment, so that the partitions' inputs match the RTL's
    foreach name $partitions {
      set partition [$block findInst $name]
      set si [$partition findITerm "scan_in\[$chain\]"]
      set so [$partition findITerm "scan_out\[$chain\]"]
      if { $si == "NULL" || $so == "NULL" } {
        continue
      }
      $si disconnect
      $si connect $net
      set net [$so getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "${name}_scan_out_$chain"]
        $so connect $net
      }
    }

    # the top's own segment
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [output_net $inst]
    }

    set scan_out [port_net "scan_out\[$chain\]"]
    drop_tie $scan_out
    port_buffer "scan_out\[$chain\]" $net $scan_out
    puts $report "chain $chain $clock [llength $order] registers, [[lindex $order 0] getName] to [[lindex $order end] getName]"
    incr band
  }
}
close $report

if { [dict size $flops_of] > 0 } {
  utl::error FLW 945 "registers on clocks without a chain: [dict keys $flops_of]"
}

# tie cells and nets left without a load
set idle {}
foreach inst [$block getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} \
           && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
      set loaded 1
    }
  }
  if { !$loaded } {
    lappend idle $inst
  }
}
foreach inst $idle {
  odb::dbInst_destroy $inst
}
set idle {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    lappend idle $net
  }
}
foreach net $idle {
  odb::dbNet_destroy $net
}

global_connect
utl::info FLW 946 "scan chains stitched: [llength [dict keys $::env(SCAN_CLOCK_CHAINS)]] clocks"
