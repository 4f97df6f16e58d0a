# picture of a level: cells, memories and pins, and the wires once routed

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set options [list -display_option {Instances/Physical/* false}]
if { $::env(IMAGE_ROUTED) != 1 } {
  lappend options -display_option {Nets/* false} -display_option {Shape\ Types/Routing/* false}
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
