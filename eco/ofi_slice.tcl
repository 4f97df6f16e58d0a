# fit rule of release 1.3.1: an entry of cost 224 or more (exponent 0) is not
# read, so seed_rd takes its old next state only where the entry's exponent,
# read_exp's next state, is above 0:
#   seed_rd.D = old & (exp[2] | exp[0] | exp[1])
#
# The exponent's next state is decoded next to read_exp, at the seed memory's
# pins, about 85 um below seed_rd. The OR of its bits is made there from the
# inverted exp[1] that feeds exp[1]'s last inverter, as
#   above_zero = NAND2(NOR2(exp[2], exp[0]), !exp[1])
# and one net from the x2 NAND carries it up. seed_rd's old next state comes
# from an OA211, (A1 | A2) & B & C, whose C input is the slice's critical
# path; above_zero is ANDed into the other conjunctive input, which has room,
# so that the critical path keeps its cells.

foreach register [find_all {u_lanes.g_lane\[*\].u_fit.seed_rd$*}] {
  set name [plain_name $register]
  set lane [string range $name 0 [expr { [string first .seed_rd $name] - 1 }]]
  set label eco_[string map {. _ [ _ ] _} $lane]
  foreach bit { 0 1 2 } {
    set exponent_register($bit) [find_one "[glob_quote $lane.read_exp\[$bit\]]\$*"]
    set exponent($bit) [pin_net $exponent_register($bit) D]
  }
  lappend eco_ends [list $register D [end_slack $register D]]

  set last [driver_of $exponent(1)]
  if { ![string match INV* [[$last getMaster] getName]] } {
    eco_error "exp\[1\] is driven by a [[$last getMaster] getName], not an inverter"
  }
  set exponent_1_low [pin_net $last A]

  set old [driver_of [pin_net $register D]]
  if { ![string match OA211* [[$old getMaster] getName]] } {
    eco_error "seed_rd's next state comes from a [[$old getMaster] getName], not an OA211"
  }
  set conjunct [expr { [pin_slack $old B] > [pin_slack $old C] ? "B" : "C" }]
  set conjunct_net [pin_net $old $conjunct]
  puts $report "seed_rd's OA211 [$old getName]: B slack [format %.1f [pin_slack $old B]], C slack [format %.1f [pin_slack $old C]], gated at $conjunct"

  set neither [take_spare nor2 $exponent_register(0)]
  spare_input $neither A $exponent(2)
  spare_input $neither B $exponent(0)
  set outer_zero [spare_output $neither Y ${label}_exponent_outer_zero]

  set any [take_spare nand2 $exponent_register(0)]
  spare_input $any A $outer_zero
  spare_input $any B $exponent_1_low
  set above_zero [spare_output $any Y ${label}_exponent_above_zero]

  set gate [take_spare and2 $old]
  spare_input $gate A $conjunct_net
  spare_input $gate B $above_zero
  move_load $old $conjunct [spare_output $gate Y ${label}_seed_read_gated]
}
