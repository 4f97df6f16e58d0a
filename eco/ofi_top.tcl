# release 1.3.2: ID 0x4F464903, and CONFIG_PENDING no longer masked while the
# APB domain sees the core in reset
#
# STATUS bit 1 is one term of apb_prdata[1]'s next state, a conjunction of the
# STATUS decode, pend or req, and the core seen running, each on its own input
# of one gate. Moving the running input onto the decode net drops the mask
# with no cell.
#
# An ID read is an access that loads the local read data (start, not a
# write) at word 0, found as in release 1.3.1 from the load condition and the
# two halves of the word decode. Bit 0 of the ID stays 1, and bit 1 becomes 1.
# During reset prdata[0]'s next state is 0, so prdata[0]'s next state and the
# ID read together give a read of ID out of reset:
#   id    = AND3(load, upper, lower)
#   D1    = AO21(old0, id, old1)

set data0 [find_one {u_apb_regs.apb_prdata\[0\]$*}]
set data1 [find_one {u_apb_regs.apb_prdata\[1\]$*}]
set old0 [pin_net $data0 D]
set old1 [pin_net $data1 D]
lappend eco_ends [list $data1 D [end_slack $data1 D]]

# the STATUS term
set term {}
foreach pending $eco_candidates(pending) {
  foreach load [[$block findNet $pending] getITerms] {
    set gate [$load getInst]
    set status_pin ""
    set running_pin ""
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if { [$iterm getIoType] != "INPUT" || $net == "NULL" } {
        continue
      }
      if { [$net getName] in $eco_candidates(status) } {
        set status_pin [[$iterm getMTerm] getName]
        set status_net $net
      }
      if { [$net getName] in $eco_candidates(running) } {
        set running_pin [[$iterm getMTerm] getName]
      }
    }
    if { $status_pin != "" && $running_pin != "" } {
      lappend term [list $gate $running_pin $status_net]
    }
  }
}
if { [llength $term] != 1 } {
  eco_error "[llength $term] gates take the STATUS decode, pend or req and the core running, not one"
}
lassign [lindex $term 0] gate running_pin status_net
move_load $gate $running_pin $status_net

# the ID read
set load [function_net load $data0]
set upper [function_net upper $data0]
set lower [function_net lower $data0]

set decode [take_spare and3x1 $data1]
spare_input $decode A $load
spare_input $decode B $upper
spare_input $decode C $lower
set id_read [spare_output $decode Y eco_id_read]

set set_bit [take_spare ao21 $data1]
spare_input $set_bit A1 $old0
spare_input $set_bit A2 $id_read
spare_input $set_bit B $old1
move_load $data1 D [spare_output $set_bit Y eco_id_bit1]
