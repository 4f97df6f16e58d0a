# where the top's grid meets each partition's M6 supply pins: one line a
# contact, in the partition's own coordinates, for its drop analysis

set block [ord::get_db_block]
set channel [open $::env(PARTITION_CONTACTS) w]
puts $channel "# instance net layer x y (um, partition coordinates)"
set contacts 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [$inst getName] ni $::env(SCAN_PARTITIONS) } {
    continue
  }
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set mirrored [expr { [$inst getOrient] == "MY" }]
  foreach net_name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if { ![$shape isVia] } {
          continue
        }
        set via [$shape getBlockVia]
        if { $via == "NULL" || [[$via getBottomLayer] getName] != "M6" } {
          continue
        }
        lassign [$shape getViaXY] x y
        if { $x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax] } {
          continue
        }
        set local_x [expr { $x - [$box xMin] }]
        if { $mirrored } {
          set local_x [expr { $width - $local_x }]
        }
        set local_y [expr { $y - [$box yMin] }]
        lappend points [format "%s %s M6 %.3f %.3f" [$inst getName] $net_name \
          [ord::dbu_to_microns $local_x] [ord::dbu_to_microns $local_y]]
      }
    }
    foreach point [lsort -unique $points] {
      puts $channel $point
      incr contacts
    }
  }
}
close $channel
utl::info FLW 971 "$contacts contacts between the top's grid and the partitions' M6 pins"
