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
if { $lower_y < $y0 } {
  utl::error FLW 924 "the slices need [expr { $y0 - $lower_y }] um more height"
}

# place_macro moves a partition onto its pin tracks, up to one M5 pitch
# (0.048 um) either way, so each partition east of another is tried at every
# 2 nm across two pitches and kept at the largest x that leaves a channel of
# at most the channel's width
proc x_of { name } {
  return [ord::dbu_to_microns [lindex [[partition $name] getLocation] 0]]
}

proc place_east_of { name west_edge channel y orient } {
  set target [expr { $west_edge + $channel }]
  set width [lindex [size_of [partition $name]] 0]
  set core [[ord::get_db_block] getCoreArea]
  set east [ord::dbu_to_microns [$core xMax]]
  set best ""
  for { set step -48 } { $step <= 48 } { incr step 2 } {
    # place_macro refuses a location past the core's edge
    if { $target + $step / 1000.0 + $width > $east + 1e-6 } {
      continue
    }
    # place_macro locks what it places
    [partition $name] setPlacementStatus PLACED
    place_macro -macro_name $name -location [list [expr { $target + $step / 1000.0 }] $y] -orientation $orient
    set x [x_of $name]
    if { $x <= $target + 1e-6 && ($best == "" || $x > $best + 1e-6) } {
      set best $x
      set best_step $step
    }
  }
  if { $best == "" } {
    utl::error FLW 925 "no position of $name within a $channel um channel"
  }
  [partition $name] setPlacementStatus PLACED
  place_macro -macro_name $name -location [list [expr { $target + $best_step / 1000.0 }] $y] -orientation $orient
  return [expr { [x_of $name] - $west_edge }]
}

place_macro -macro_name u_slice0 -location [list $x0 $upper_y] -orientation R0
set west_edge [expr { [x_of u_slice0] + $slice_width }]
set gap [place_east_of u_slice1 $west_edge $channel $upper_y MY]
place_macro -macro_name u_slice2 -location [list [x_of u_slice0] $lower_y] -orientation R0
place_macro -macro_name u_slice3 -location [list [x_of u_slice1] $lower_y] -orientation MY
set stitch_gap [place_east_of u_stitch [expr { [x_of u_slice1] + $slice_width }] $channel \
  [expr { $y1 - $strip - $stitch_height }] R0]
foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_stitch} {
  set location [[partition $name] getLocation]
  utl::report "$name at [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]"
}
utl::report "channels [format %.3f $gap] um between the slices, [format %.3f $stitch_gap] um to the stitch"
if { $stitch_gap > $channel + 1e-6 || [expr { $x1 - [x_of u_stitch] - $stitch_width }] < -1e-6 } {
  utl::error FLW 926 "the stitch does not fit east of the slices"
}
