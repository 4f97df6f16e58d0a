# dl_ link repeaters, after the first global placement
#
# Each link bit leaves one dispatch register and reaches the same pin of all
# four slices. The slices are mirrored about the channel between them, so a
# bit's west column (u_slice0 over u_slice2) and east column (u_slice1 over
# u_slice3) stand at the same distance either side of the channel's middle.
# The inverter behind the register drives a trunk along the top strip to both
# columns, and a drop buffer in the strip's lowest row above each column
# drives the upper slice's pin below it and the M7 run across that slice to
# the lower slice's pin. The inverter is made large enough for the trunk. A
# bit whose register stands too far to one side for the slew on its longer
# branch, or that has no inverter, gets a trunk buffer at the middle. The
# trunk and drop nets and their drivers are dont_touch, so that neither design
# nor setup repair buffers them again. The sizes are derived in doc/plan.rst.

set block [ord::get_db_block]
lassign $::env(LINK_REPEATERS) trunk_inverter drop_cell trunk_cell

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc is_buffer { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]] }]
}

proc sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# slice link inputs
set link_pins {}
foreach inst [$block getInsts] {
  if { ![string match u_slice* [$inst getName]] || ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [string match dl_* [[$iterm getMTerm] getName]] && [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend link_pins $iterm
    }
  }
}
if { [llength $link_pins] == 0 } {
  utl::error FLW 971 "no dl_ inputs on the slices"
}

# each pin back to the register's net, through the buffers that global
# placement put in; those buffers come out once nothing else hangs on them
set roots [dict create]
set old_buffers {}
foreach iterm $link_pins {
  set net [$iterm getNet]
  while { 1 } {
    set driver [driver_of $net]
    if { $driver == "" } {
      utl::error FLW 972 "no driver on [$net getName], which reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if { ![is_buffer [$driver getInst]] } {
      break
    }
    lappend old_buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict lappend roots [$net getName] $iterm
}
dict for {net_name pins} $roots {
  set net [$block findNet $net_name]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
}

set removed 0
set old_buffers [lsort -unique $old_buffers]
while { 1 } {
  set idle {}
  foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    if { $net == "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0) } {
      lappend idle $inst
    }
  }
  if { [llength $idle] == 0 } {
    break
  }
  foreach inst $idle {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
    incr removed
    set old_buffers [lsearch -all -inline -not -exact $old_buffers $inst]
  }
}

# the strip's lowest row above the upper slices at a given x, in microns
set slice_top 0
foreach inst [$block getInsts] {
  if { [string match u_slice* [$inst getName]] && [[$inst getMaster] isBlock] } {
    set slice_top [expr { max($slice_top, [[$inst getBBox] yMax]) }]
  }
}
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc strip_row_at { x slice_top } {
  set lowest ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= $slice_top && [microns [$box xMin]] <= $x && [microns [$box xMax]] >= $x + 1.0
         && ($lowest == "" || [$box yMin] < $lowest) } {
      set lowest [$box yMin]
    }
  }
  if { $lowest == "" } {
    utl::error FLW 974 "no row of the top strip at x $x"
  }
  return [microns $lowest]
}

# The repeaters take the name of the flow's own long-wire repeaters (wire),
# so that the cell counts class them with design repair. Trunk buffers stand
# in a block around the middle of their columns, sixteen to a row and 20 rows
# up the strip, clear of the mouth of the channel between the upper slices,
# through which the tree and the lower slices' other links pass.
set drivers {}
set trunks 0
set inverters 0
dict for {net_name pins} $roots {
  set columns [dict create]
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    dict lappend columns [expr { int(round([microns $x] * 100)) }] $iterm
  }
  set column_x [lsort -integer [dict keys $columns]]

  # trunk: the register's inverter, with a buffer at the middle where a
  # branch from the inverter would be longer than LINK_BRANCH um
  if { [llength $column_x] > 1 } {
    set root_driver [[driver_of [$block findNet $net_name]] getInst]
    set driver_x [microns [lindex [$root_driver getLocation] 0]]
    set branch [expr { max($driver_x - [lindex $column_x 0] / 100.0, [lindex $column_x end] / 100.0 - $driver_x) }]
    set inverter [regexp {^INV} [[$root_driver getMaster] getName]]
    if { $inverter } {
      $root_driver swapMaster [[ord::get_db] findMaster $trunk_inverter]
      lappend drivers [$root_driver getName]
      incr inverters
    }
    if { !$inverter || $branch > $::env(LINK_BRANCH) } {
      set middle [expr { ([lindex $column_x 0] + [lindex $column_x end]) / 200.0 }]
      set x [expr { $middle + (($trunks % 16) - 7.5) * 1.08 }]
      set y [expr { [strip_row_at $middle $slice_top] + (20 + $trunks / 16) * $row_height }]
      set trunk [insert_buffer -buffer_cell $trunk_cell -load_pins [lmap iterm $pins { sta_pin $iterm }] \
                   -location [list $x $y] -buffer_name wire -net_name link_trunk]
      lappend drivers [get_full_name $trunk]
      incr trunks
    }
  }

  # drops
  foreach key $column_x {
    set x [expr { $key / 100.0 }]
    set drop [insert_buffer -buffer_cell $drop_cell -load_pins [lmap iterm [dict get $columns $key] { sta_pin $iterm }] \
                -location [list $x [strip_row_at $x $slice_top]] -buffer_name wire -net_name link_drop]
    lappend drivers [get_full_name $drop]
  }
}

foreach name $drivers {
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets [[[[$block findInst $name] findITerm Y] getNet] getName]]
}
set repeaters [expr { [llength $drivers] - $inverters }]
utl::info FLW 973 "dl_ links: [dict size $roots] bits to [llength $link_pins] slice pins, $removed buffers taken out, $repeaters repeaters ($trunks trunk buffers), $inverters register inverters as trunk drivers"
