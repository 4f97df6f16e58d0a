# ID of release 1.3.1 (0x4F464902): bits 1:0 of an ID read are 10, not 01
#
# An ID read is an access that loads the local read data (start, not a
# write) at word 0. The released netlist has that load condition and the two
# halves of the word decode as nets of their own, found here by their
# function from named cells:
#   load  = start & !pwrite           the NOR2 after the start AND3
#   upper = paddr[11:4] == 0, lower = paddr[3:2] == 0
# During reset prdata[0]'s next state is 0, so prdata[0]'s old next state
# and the ID read together give a read of ID out of reset:
#   id    = AND3(load, upper, lower)
#   D0    = AND2(old0, INV(id))
#   D1    = AO21(old0, id, old1)

set data0 [find_one {u_apb_regs.apb_prdata\[0\]$*}]
set data1 [find_one {u_apb_regs.apb_prdata\[1\]$*}]
set old0 [pin_net $data0 D]
set old1 [pin_net $data1 D]
lappend eco_ends [list $data0 D [end_slack $data0 D]]
lappend eco_ends [list $data1 D [end_slack $data1 D]]

set load [function_net load $data0]
set upper [function_net upper $data0]
set lower [function_net lower $data0]

set decode [take_spare and3x1 $data0]
spare_input $decode A $load
spare_input $decode B $upper
spare_input $decode C $lower
set id_read [spare_output $decode Y eco_id_read]

set invert [take_spare invx1 $data0]
spare_input $invert A $id_read
set no_id_read [spare_output $invert Y eco_no_id_read]

set clear [take_spare and2 $data0]
spare_input $clear A $old0
spare_input $clear B $no_id_read
move_load $data0 D [spare_output $clear Y eco_id_bit0]

set set_bit [take_spare ao21 $data1]
spare_input $set_bit A1 $old0
spare_input $set_bit A2 $id_read
spare_input $set_bit B $old1
move_load $data1 D [spare_output $set_bit Y eco_id_bit1]
