# scan flop swap
#
# Every DFFHQNxN becomes SDFHxN of the same flavour: D, CLK and QN keep their
# nets, SE goes to scan_en. A new instance takes the old one's name, so the
# constraints find it again.
#
# SI stays open until the chains are stitched after the first global
# placement. Tied to the flop's own QN it was a load that the placement's
# repair drove through inverters, which the stitch then left driving nothing.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  utl::error FLW 911 "no scan_en port"
}
set scan_en [$scan_en_port getNet]
if { $scan_en == "NULL" } {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour] } {
    if { [regexp {^(DFF|DHL|DLL)} $master_name] } {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster "SDFHx${size}_ASAP7_75t_$flavour"]
  if { $scan_master == "NULL" } {
    utl::error FLW 912 "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

# exceptions on the old flops' pins went with them: read the constraints again
read_sdc $::env(CONSTRAINTS_SDC)

if { [llength $kept] > 0 } {
  utl::error FLW 913 "registers without a scan twin: [lrange $kept 0 9]"
}
utl::info FLW 914 "swapped $swapped flops for scan flops"
