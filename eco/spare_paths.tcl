# setup slack through each taken spare's output, with the level's extracted
# parasitics, one corner loaded

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set used [open $::env(ECO_USED) r]
set report [open $::env(ECO_PATHS) w]
foreach line [split [read $used] "\n"] {
  set name [lindex $line 0]
  if { $name == "" } {
    continue
  }
  set instance [[ord::get_db_block] findInst $name]
  if { $instance == "NULL" } {
    error "ECO: no taken spare $name in the database"
  }
  foreach iterm [$instance getITerms] {
    if { [$iterm getIoType] != "OUTPUT" || [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    set pin "$name/[[$iterm getMTerm] getName]"
    set paths [find_timing_paths -through [get_pins $pin] -path_delay max]
    if { [llength $paths] == 0 } {
      error "ECO: no path through $pin"
    }
    set path [lindex $paths 0]
    puts $report [format "%s slack %.1f ps from %s to %s" $pin [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $used
close $report
