# Run in openroad rather than sta, because only openroad reads the sign-off's
# final.odb and it is the timer that wrote the sign-off's instances.tsv.

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

proc write_power {path instances} {
  set table [open $path w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst $instances {
    puts $table [join [list [plain $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $table
}

if {[catch {

# design
suppress_message STA 1212
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)

# the parasitics' own divider, then the timer's again
set spef [open $::env(POWER_SPEF)]
set divider /
while {[gets $spef line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  if {[string match {\*NAME_MAP*} $line]} break
}
close $spef
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
read_sdc $::env(POWER_SDC)

# workload activity
# The annotation file is a Tcl array followed by a loop that applies it. It is
# evaluated in a safe interpreter whose object queries find nothing, so only
# the array comes back, and set_power_activity applies it here.
set reader [interp create -safe]
$reader eval {
  namespace eval ::so {}
  proc get_pins {args} {}
  proc get_ports {args} {}
}
set file [open $::env(POWER_ACTIVITY)]
set text [read $file]
close $file
$reader eval $text
array set rates [$reader eval {array get ::so::activity}]
interp delete $reader
unset text

set unit [sta::time_ui_sta 1.0]
set annotated 0
set signal_pins 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
  incr signal_pins
  set key [string map {\\ {} / .} [get_full_name $pin]]
  if {![info exists rates($key)]} continue
  lassign $rates($key) rate duty
  set_power_activity -pins $pin -density [expr {$rate * $unit}] -duty $duty
  incr annotated
}
foreach port [get_ports *] {
  set key [string map {\\ {}} [get_full_name $port]]
  if {[get_property $port direction] ne "input" || ![info exists rates($key)]} continue
  lassign $rates($key) rate duty
  set_power_activity -input_ports $port -density [expr {$rate * $unit}] -duty $duty
}
puts "ANNOTATED $annotated of $signal_pins pins, [array size rates] entries"

# run with the workload
set leaves [sta::network_leaf_instances]
write_power $::env(POWER_OUT)/nominal.tsv $leaves

# run with only the clock pins toggling
# Every other signal pin of a listed instance keeps its duty, so state-dependent
# tables still weigh the same, and gets no toggles. The duty is taken from the
# annotation, because asking the timer for a pin's activity propagates them all
# again after each change.
foreach inst $leaves {
  set by_name([plain $inst]) $inst
}
set list [open $::env(POWER_CLOCK_PINS)]
set held {}
set zeroed 0
while {[gets $list line] >= 0} {
  if {[llength $line] != 2} {
    error "$::env(POWER_CLOCK_PINS): cannot read the line '$line'"
  }
  lassign $line name clock
  if {![info exists by_name($name)]} {
    error "no instance $name in the layout"
  }
  set inst $by_name($name)
  set found 0
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[get_property $pin lib_pin_name] eq $clock} {
      set found 1
      continue
    }
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists rates($key)]} {
      error "no workload activity for [get_full_name $pin]"
    }
    set_power_activity -pins $pin -density 0 -duty [lindex $rates($key) 1]
    incr zeroed
  }
  if {!$found} {
    error "$name has no connected pin $clock"
  }
  lappend held $inst
}
close $list
puts "ZEROED $zeroed pins of [llength $held] instances"
write_power $::env(POWER_OUT)/clock_only.tsv $held

} message]} {
  puts "Error: $message"
  exit 1
}
puts "POWER SPLIT DONE"
