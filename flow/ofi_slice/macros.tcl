# slice memories
#
# The four list banks stand on the south edge: one at each corner and a
# back-to-back pair in the middle, so that every bank's pins face one of the
# two logic channels between them. The edge-cost and seed memories take the
# north corners, close to the dl_ pins that write them straight.

set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set y1 [ord::dbu_to_microns [$core yMax]]

proc macros_of { master } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# on the site grid of the core, never past its edge
proc place_memory { inst x y orient } {
  set core [[ord::get_db_block] getCoreArea]
  set core_x [ord::dbu_to_microns [$core xMin]]
  set core_y [ord::dbu_to_microns [$core yMin]]
  set site_width 0.054
  set row_height 0.270
  set x [expr { $core_x + floor(($x - $core_x) / $site_width + 1e-6) * $site_width }]
  set y [expr { $core_y + floor(($y - $core_y) / $row_height + 1e-6) * $row_height }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

set banks [macros_of fakeram_256x128]
set edge_memory [macros_of fakeram7_256x32]
set seed_memories [macros_of fakeram7_256x34]
if { [llength $banks] != 4 || [llength $edge_memory] != 1 || [llength $seed_memories] < 1 } {
  utl::error FLW 921 "slice memories: [llength $banks] banks, [llength $edge_memory] edge, [llength $seed_memories] seed"
}

# the middle pair stands 0.432 um apart, since their M4 obstructions abutting
# break the metal spacing rule
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set middle [expr { ($x0 + $x1) / 2 }]
set gap 0.216
place_memory [lindex $banks 0] $x0 $y0 MY
place_memory [lindex $banks 1] [expr { $middle - $gap - $bank_width }] $y0 R0
place_memory [lindex $banks 2] [expr { $middle + $gap }] $y0 MY
place_memory [lindex $banks 3] [expr { $x1 - $bank_width }] $y0 R0

set edge_height [ord::dbu_to_microns [[[lindex $edge_memory 0] getMaster] getHeight]]
place_memory [lindex $edge_memory 0] $x0 [expr { $y1 - $edge_height }] MY

set seed_y $y1
foreach seed_memory $seed_memories {
  set seed_width [ord::dbu_to_microns [[$seed_memory getMaster] getWidth]]
  set seed_height [ord::dbu_to_microns [[$seed_memory getMaster] getHeight]]
  set seed_y [expr { $seed_y - $seed_height }]
  place_memory $seed_memory [expr { $x1 - $seed_width }] $seed_y R0
}
