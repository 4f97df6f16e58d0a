# memories off the clock
#
# The tree builder would put the memories on a macro tree of their own and
# clock them well before their registers, so their clock pins are taken off
# the net here and hung on the nearest leaf of the register tree afterwards.

set ::memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ni $::env(MEMORY_MASTERS) } {
    continue
  }
  set iterm [$inst findITerm $::env(MEMORY_CLOCK_PIN)]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    continue
  }
  lappend ::memory_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 961 "[llength $::memory_clocks] memory clock pins off the tree"
