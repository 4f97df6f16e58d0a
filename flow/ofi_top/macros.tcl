# partitions
#
# The slices form a 2x2 group from the west core edge, the right pair
# mirrored so that the clock pins keep the middle of their north edges. The
# stitch takes the east column. Channels of PARTITION_CHANNEL um part them, and
# the top strip of TOP_STRIP um under the north edge holds the top's logic.

set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set y1 [ord::dbu_to_microns [$core yMax]]
set strip $::env(TOP_STRIP)
set channel $::env(PARTITION_CHANNEL)

proc partition { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 923 "no partition $name"
  }
  return $inst
}

proc size_of { inst } {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

lassign [size_of [partition u_slice0]] slice_width slice_height
lassign [size_of [partition u_stitch]] stitch_width stitch_height

set upper_y [expr { $y1 - $strip - $slice_height }]
set lower_y [expr { $upper_y - $channel - $slice_height }]
# place_macro moves a partition onto its pin tracks, by up to one M5 pitch,
# so the right pair starts a pitch early to keep the channel within its width
set track 0.048
set right_x [expr { $x0 + $slice_width + $channel - $track }]
if { $lower_y < $y0 } {
  utl::error FLW 924 "the slices need [expr { $y0 - $lower_y }] um more height"
}

place_macro -macro_name u_slice0 -location [list $x0 $upper_y] -orientation R0
place_macro -macro_name u_slice1 -location [list $right_x $upper_y] -orientation MY
place_macro -macro_name u_slice2 -location [list $x0 $lower_y] -orientation R0
place_macro -macro_name u_slice3 -location [list $right_x $lower_y] -orientation MY
place_macro -macro_name u_stitch -location [list [expr { $right_x + $slice_width + $channel - $track }] [expr { $y1 - $strip - $stitch_height }]] -orientation R0
