# stitch memories
#
# The four row banks stand two on each side edge from the south corner, pins
# facing the logic column between them. The column memory tops the west
# stack. The logic keeps the north end, under the sx_ and fo_ pins.

set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set x1 [ord::dbu_to_microns [$core xMax]]

proc macros_of { master } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# on the site grid of the core, never past its edge; place_macro then puts
# the pins on their tracks
proc place_memory { inst x y orient } {
  set core [[ord::get_db_block] getCoreArea]
  set core_x [ord::dbu_to_microns [$core xMin]]
  set core_y [ord::dbu_to_microns [$core yMin]]
  set site_width 0.054
  set row_height 0.270
  set x [expr { $core_x + floor(($x - $core_x) / $site_width + 1e-6) * $site_width }]
  set y [expr { $core_y + ceil(($y - $core_y) / $row_height - 1e-6) * $row_height }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# the next memory of a stack starts a row above the top of the one below,
# since place_macro moves a memory up to its pin tracks
proc above { inst } {
  return [expr { [ord::dbu_to_microns [[$inst getBBox] yMax]] + 0.27 }]
}

set banks [macros_of fakeram_256x128]
set column_memory [macros_of fakeram7_128x64]
if { [llength $banks] != 4 || [llength $column_memory] != 1 } {
  utl::error FLW 922 "stitch memories: [llength $banks] banks, [llength $column_memory] column"
}

set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
lassign $banks west_low west_high east_low east_high
place_memory $west_low $x0 $y0 MY
place_memory $west_high $x0 [above $west_low] MY
place_memory [lindex $column_memory 0] $x0 [above $west_high] MY
place_memory $east_low [expr { $x1 - $bank_width }] $y0 R0
place_memory $east_high [expr { $x1 - $bank_width }] [above $east_low] R0
