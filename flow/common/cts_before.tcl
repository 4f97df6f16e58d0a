# memories and their clock gates off the clock
#
# The tree builder would put the memories on a macro tree of their own and
# clock them well before their registers. A memory behind a clock gate keeps
# its gate, and the gate's clock pin comes off the net in its place; both are
# hung on the nearest leaf of the register tree afterwards. The gates go back
# beside their memories first, should the placement have moved one.

source [file dirname [info script]]/memory_gates.tcl

set ::memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ni $::env(MEMORY_MASTERS) } {
    continue
  }
  set gate [memory_gate $inst]
  if { $gate == "NULL" } {
    set sink $inst
    set iterm [$inst findITerm $::env(MEMORY_CLOCK_PIN)]
  } else {
    set sink $gate
    set iterm [$gate findITerm $::env(MEMORY_GATE_CLOCK_PIN)]
  }
  set net [$iterm getNet]
  if { $net == "NULL" } {
    continue
  }
  lappend ::memory_clocks [list [$sink getName] [[$iterm getMTerm] getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 961 "[llength $::memory_clocks] memory clock pins off the tree, [llength [memory_gates]] of them gates'"

# spare flops off the clock, so that the tree is built for the design's own
# registers alone; each joins its nearest leaf afterwards
set ::spare_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match spare_*_flop_* [$inst getName]] } {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    continue
  }
  lappend ::spare_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 964 "[llength $::spare_clocks] spare flop clock pins off the tree"
